# expect: routed layer M5 has no obstruction
# M5 without its blockage, so the chip could route through the block.
/^  OBS$/,/^  END$/ {
  /LAYER M5 ;/,+1d
}
