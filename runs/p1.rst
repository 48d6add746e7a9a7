=====================================
P1: first placement, stage 3 too long
=====================================

The first placement of the full design (W = 16) missed setup at ss by
1.198 ns on 16 endpoints, all in the first stage of the conjugate
multipliers. The triage script traced every one back to the same RTL lines::

     slack  start                               end                          start RTL               end RTL                  most delay in
    -1.198  u_trace_memory/out_tag[0]$_DFFE_PP_ u_mult_prev/qq_low[24]$_DFFE_PP_  rtl/trace_memory.sv:121  rtl/conj_multiplier.sv:70  conj_multiplier (9.58 of 12.46 ns)
    -0.168  u_trace_memory/out_tag[0]$_DFFE_PP_ u_mult_base/qq_low[24]$_DFFE_PP_  rtl/trace_memory.sv:121  rtl/conj_multiplier.sv:70  conj_multiplier (7.58 of 11.50 ns)

The path starts at bin bit 0, which selects the even or odd bank word after
the capture registers, and ends in a 16x8 partial product, eight adder rows
deep. Stages 4 and 5 held only one adder each.

Fix: stage 3 now forms 16x4 partial products (four rows) and stage 4 sums the
four of each product. Function and latency are unchanged, and every bench run
passes. At W = 16 the next placement met setup at placement, and at W = 8 P3
left one endpoint 14 ps short on the same bank-select path.

=====  ================  =========  =========  ==========
run    multiplier        WNS (ns)   TNS (ns)   endpoints
=====  ================  =========  =========  ==========
P1     16x8 partials     -1.198     -9.360     16
P3     16x4 partials     -0.014     -0.014     1
=====  ================  =========  =========  ==========
