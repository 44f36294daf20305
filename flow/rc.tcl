# LAYERS
# Fitted to the sign-off's extraction of the routed database of run signoff-2
# (run record rc-1), in ohm and fF per um at the typical corner. The platform's
# own values put Metal5 C at less than half of the extraction and via
# resistance at a tenth, so the resizer passed nets that the sign-off finds over
# the slew and load limits. Signals are not routed on Metal1, which takes the
# kit's R and the C of Metal2.
set layer_rc {
  Metal1 {0.688 0.114}
  Metal2 {0.438 0.114}
  Metal3 {0.441 0.151}
  Metal4 {0.438 0.164}
  Metal5 {0.441 0.199}
}
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0}   ;# ohm a cut, as the sign-off sets them

# Estimates before global routing see Steiner trees, not routes. Their R and C
# per um of tree are those of the extracted nets with trees of 100 to 500 um,
# vias and detours included.
set signal_wire_rc {2.29 0.188}
set clock_wire_rc {2.00 0.163}

# CORNERS
# The kit has one extraction table, and the sign-off scales its capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. A session that loads one
# corner only skips the other. The loop variables have names of their own,
# since the views source this file at top level beside their own corner.
foreach {rc_corner rc_scale} {slow 1.12 fast 0.88} {
  if {[sta::find_scene $rc_corner] eq "NULL"} continue
  foreach {layer values} $layer_rc {
    lassign $values ohm ff
    set_layer_rc -corner $rc_corner -layer $layer -resistance [expr {$ohm * 1e-3}] -capacitance [expr {$ff * $rc_scale * 1e-3}]
  }
  foreach {via ohm} $via_resistance {
    set_layer_rc -corner $rc_corner -via $via -resistance [expr {$ohm * 1e-3}]
  }
  lassign $signal_wire_rc ohm ff
  set_wire_rc -corner $rc_corner -signal -resistance [expr {$ohm * 1e-3}] -capacitance [expr {$ff * $rc_scale * 1e-3}]
  lassign $clock_wire_rc ohm ff
  set_wire_rc -corner $rc_corner -clock -resistance [expr {$ohm * 1e-3}] -capacitance [expr {$ff * $rc_scale * 1e-3}]
}

# EXTRACTION
# The views and the ECO extract as the sign-off does: the kit's rules, these
# cut resistances in ohm, and C scaled per corner in the SPEF header.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}
