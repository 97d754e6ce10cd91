# expect: reach above M7
set signal_layers {M2 M8}
