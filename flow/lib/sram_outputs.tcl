# SRAM outputs near their capacitance limit, for the ECO and the extraction

# SRAM output pins whose net's total capacitance at CORNER is within
# MARGIN of the kit SRAMs' limit of 0.064 pF. The repair leaves a macro's
# output net as it is, so the ECO buffers these itself, with the margin that
# the repair gives every other net; without it, an output that the flow's
# extraction read just under the limit was 64.77 fF at sign-off (run
# signoff-5). The total comes from the net report, since this OpenSTA has
# no capacitance property on a pin. Fails on a design without a connected
# SRAM output or on a net report without its total.
proc sram_outputs_near_limit {corner {margin 0.10}} {
  set limit_pf [expr {(1.0 - $margin) * 0.064}]
  set pins {}
  set outputs 0
  foreach pin [get_pins -hierarchical *u_macro/*_DOUT*] {
    # an unconnected pin gives an empty list or the null object
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    incr outputs
    sta::redirect_string_begin
    report_net -corner $corner -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.eE+-]+)(?:-([0-9.eE+-]+))?} $text -> low high]} {
      error "no total capacitance in the net report of [get_full_name $net]: $text"
    }
    set total [expr {$high ne "" ? max($low, $high) : $low}]
    if {$total > $limit_pf} {
      lappend pins [get_full_name $pin]
    }
  }
  if {$outputs == 0} {
    error "found no connected SRAM output pin"
  }
  return $pins
}
