// peq_lane outputs that must be known once rst_n has acted

`XCHECK_KNOWN(al_parked)
`XCHECK_KNOWN(al_running)
`XCHECK_KNOWN(al_marker_err)

// S1 is zero while the lane is not running, and the weights reset to zero,
// so the partial sums are known once reset has flushed the window
`XCHECK_KNOWN(smp_pair)
`XCHECK_KNOWN(ps_data)

`XCHECK_KNOWN(scan_out)
