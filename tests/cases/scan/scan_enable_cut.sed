# Every scan flop's SE tied low: the chains capture their functional inputs.
s/\.SE([^)]*)/.SE(1'b0)/g
