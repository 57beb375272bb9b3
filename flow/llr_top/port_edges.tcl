proc port_side {name} {
  foreach {pattern side} {
    fec_* west egr_out_* west tx_* west
    xbar_* east egr_in_* east cb_* east core_* east ring_clk east ring_rst_n east scan_en east
    ring_in_* north scan_in* north ring_out_* south scan_out* south
  } {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  utl::error FLW 950 "no edge is planned for port $name"
}
