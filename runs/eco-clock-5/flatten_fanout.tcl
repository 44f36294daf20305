# One-off step of run eco-clock-5, on the copy of signoff-7's 5_3_fill.odb
# only: gives the 14 clock fanout buffers and their output nets flat names of
# the form that cts.tcl gives them where it makes them from a1dc0c5 on, so
# that the ECO of that commit reads the copy as a new build would give it.
#   OUT_DB=renamed.odb openroad -exit -no_init -db 5_3_fill.odb flatten_fanout.tcl
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_fanout* $name] && [string first / $name] >= 0} {
    set flat [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] rename ${flat}_net
      }
    }
    $inst rename $flat
    incr count
    puts "$name -> $flat"
  }
}
puts "renamed $count"
write_db $::env(OUT_DB)
