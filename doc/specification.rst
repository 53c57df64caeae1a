Springhare-PEQ specification
============================

Datapath arithmetic
-------------------

Samples, weights and sums are two's complement. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity). ``sat(v, b)`` clamps v to the
range of a b-bit signed number. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for
s > 0 and v for s = 0 (round half up).

Let ``x_l[n]`` be sample n of lane l's block (n from 0 to 135, pair p holding
samples 2p and 2p+1), ``w_{l,k}[t]`` the weight of lane l, kernel k (0 to 3) at
tap t (0 to T-1), and T the tap count.

1. Lane sum, 16 bits: ``s_{l,k}[n] = sum over t of w_{l,k}[t] * x_l[n-t]``.
   Samples before n = 0 are the previous samples read by that lane (the end of
   the previous block), or 0 where the lane read none.
2. Partial sum, 14 bits: ``p_{l,k}[n] = rnd(s_{l,k}[n], 2)``. It cannot
   overflow.
3. Four-lane sum, 16 bits: ``a_k[n] = sum over l of p_{l,k}[n]``. Component k
   is X real (0), X imaginary (1), Y real (2) and Y imaginary (3).
4. Leaky ReLU: ``r_k = a_k`` if ``a_k >= 0``, else ``a_k >>> ash``.
5. Requantization, 10 bits: ``q_k = sat(rnd(r_k, qsh), 10)``.
6. Layer two, 20 bits, with ``Xr, Xi, Yr, Yi = q_0, q_1, q_2, q_3``::

     X'r = gxx_re*Xr - gxx_im*Xi + gxy_re*Yr - gxy_im*Yi
     X'i = gxx_re*Xi + gxx_im*Xr + gxy_re*Yi + gxy_im*Yr
     Y'r = gyx_re*Xr - gyx_im*Xi + gyy_re*Yr - gyy_im*Yi
     Y'i = gyx_re*Xi + gyx_im*Xr + gyy_re*Yi + gyy_im*Yr

7. Output, 10 bits: ``o_c = sat(rnd(L_c, osh), 10)`` for each of the four
   layer-two sums L_c.

Beat p of a block carries outputs 2p and 2p+1. Beats 0 to 3 (outputs 0 to 7)
are dropped, since their tap windows reach into the previous block.

Lane partition ports
--------------------

Every port but the lane inputs is on the east edge and, except fwd_clk and the
lane inputs, is in the core_clk domain.

================ ===== ====== ==========================================================
Port             Dir   Width  Description
================ ===== ====== ==========================================================
fwd_clk          in    1      forwarded clock
lane_data        in    12     sample pair on each fwd_clk edge
lane_frame       in    1      frame marker
core_clk         in    1      core clock; scan_clk in shift mode
rst_n            in    1      core reset, synchronous, active low
al_lane_rst      in    1      lane reset request (level)
al_start         in    1      pulse; pair 0 is in S1 two cycles later
al_release       in    1      pulse; the parked lane drops its marker and hunts on
al_parked        out   1      parked on a marker and waiting for al_start
al_running       out   1      reading one pair a cycle
al_marker_err    out   1      sticky marker error, cleared by reset
kw_we            in    1      shadow kernel word write
kw_addr          in    3      lane word (0 to T-1)
kw_data          in    32     lane word data
kw_swap          in    1      high while pair 67 of the old block is in S1
ps_data          out   112    partial sums of S5, field 2k+s at [14f+13:14f]
smp_pair         out   12     the pair in S1 (zero when not running)
test_mode        in    1
scan_en          in    1
scan_in          in    4
scan_out         out   4
================ ===== ====== ==========================================================

Pipeline
--------

========= ======================================================== =======
Stage     Register                                                 Level
========= ======================================================== =======
S1        pair read from the elastic buffer (zero when not running) lane
S2        tap window                                               lane
S3        multiplier partial products, compressed                  lane
S4        tap sums in carry-save form                              lane
S5        partial sums rounded to 14 bits (ps_data)                lane
S6        flight register                                          top
S7        four-lane sum and leaky ReLU (activation shift)          top
S8        requantized activation (requantizing shift), layer-two   top
          partial products (layer-two weights)
S9        layer-two sums in carry-save form                        top
S10       rounded and saturated outputs (output shift)             top
S11       output register (out_valid, out_data)                    top
========= ======================================================== =======

If pair p is in S1 in cycle t, its partial sums are on ps_data in cycle t+4
and its beat is in the output register in cycle t+10. The lanes' kernels swap
at the edge after which pair 0 of the new block is in S2. The top's activation
shift, requantizing shift with layer-two weights, and output shift swap 4, 5
and 7 cycles later, at the edges after which beat 0 of that block is in S6,
S7 and S9, so that each field changes just before the logic that feeds S7, S8
and S10 uses it.
