# expect: size 318.384 x 190.43 um, not the frozen die 318.384 x 191.43 um
# A die 1 um lower than the frozen outline.
s/^  SIZE 318.384 BY 191.43 ;/  SIZE 318.384 BY 190.43 ;/
