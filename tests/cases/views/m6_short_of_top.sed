# expect: obstruction on M6 leaves 161 points of the die open, the first at 0.00 191.43
# The M6 obstruction stops 0.373 um below the die's top edge, as the abstract
# writer left every layer before the obstructions were set to the die.
/^  OBS$/,/^  END$/ {
  /LAYER M6 ;/,+1 s/RECT .*;/RECT  0.0 0.0 318.384 191.057 ;/
}
