# Free the spare flops for the tree builder, which stops on a flop kept
# from repair; the gates stay kept
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "spares: $freed spare flops freed for the clock tree"
