// peq_slice outputs that must be known once both resets have acted

`XCHECK_KNOWN(out_valid)

// Zero while out_valid is low, so an unknown comes from an unreset datapath or kernel-set register
`XCHECK_KNOWN(out_data)

`XCHECK_KNOWN(s_axi_awready)
`XCHECK_KNOWN(s_axi_wready)
`XCHECK_KNOWN(s_axi_arready)
`XCHECK_KNOWN(s_axi_bvalid)
`XCHECK_KNOWN(s_axi_rvalid)
`XCHECK_KNOWN_WHILE(s_axi_bresp, s_axi_bvalid)
`XCHECK_KNOWN_WHILE(s_axi_rresp, s_axi_rvalid)

`XCHECK_KNOWN(scan_out)
