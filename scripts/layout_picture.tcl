# Layout picture for the README: the final database with macros, standard
# cells and the clock nets' wires, without signal and supply wiring, which
# at README size would hide everything else. Writes PICTURE_OUT.
read_db $::env(PICTURE_DB)
set options {}
foreach {option value} {
  Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock true
  Nets/Reset false Nets/Analog false Nets/Scan false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $option $value]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_OUT)
