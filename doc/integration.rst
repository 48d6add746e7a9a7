==============================
Shimoni-SE integration notes
==============================

``shimoni`` is one flat sky130hd block that takes the range FFT's stream of
complex bins at 81.92 MHz and sends out a strain and a quality for each bin,
30 ``clk`` cycles later. The host sets it up over APB. It holds six
512x32 SRAMs and about 78,000 standard cells. These notes are for the chip
team that places it: where its pins and supplies are, what its clocks and
ports expect, how to reset and test it, and which views come with it. The
function and the registers are in the Shimoni-SE specification and the
Shimoni-SE interface.

The block comes in three revisions with the same outline and pins. The first
two also have the same logic and clock tree, and the third adds one register:

=================  ============================  ==========  ==============================================
revision           use                           ID          sign-off rules
=================  ============================  ==========  ==============================================
``shimoni``        engineering samples           0x53480100  hold uncertainty 40 ps, max transition 1.5 ns
``shimoni_eco``    production                    0x53480100  hold uncertainty 60 ps, max transition 1.0 ns
``shimoni_eco2``   release 2.0, in preparation   0x53480200  as ``shimoni_eco``
                   (sign-off not yet run)
=================  ============================  ==========  ==============================================

The production revision is an ECO on the base's routed layout. It adds and
resizes buffers on nets whose transition exceeds 1.0 ns and on hold paths
that the higher uncertainty exposes, and moves no other cell by more than
five sites. On the routed layout of run R8 it changed 1.52% of the
instances and left no pin over 1.0 ns (run E5). Both revisions pass sign-off
with the release bars; the base has no pin over its 1.5 ns (run R8).

The release 2.0 revision is a functional ECO on the production revision's
routed layout. It adds the read-only register FADE_COUNT at 0x18, which holds
the number of faded bins of the last measurement sweep and that sweep's
number (the Shimoni-SE interface, Fade count), and it changes the revision
byte of ID (bits 15:8) from 0x01 to 0x02. The base and production revisions
lack the register, and there 0x18 answers PSLVERR like any unmapped address,
so software should read ID before it uses FADE_COUNT. The base and production
revisions have the same ID, since their logic is the same. The new revision
keeps the macros, pins, outline and every clock-tree cell of the production
revision. It adds 56 flops on ``clk`` behind the unwrapper's gate and 31 on
``apb_clk``, and the new crossing is bounded like the others. It has not been
built or signed off yet, so every figure below belongs to the first two
revisions.

Outline and pins
================

The die is 2,212.14 x 1,316.48 um and the core 2,186.38 x 1,286.56 um. The
north and south rows each hold three SRAMs, and the logic runs west to east in
the band between them. Signal pins are on met3 on the west and east edges and
on met2 on the south edge. The positions below are from the abstract LEF of
release 1.2 (run R8's layout, written by its ``make signoff``), and the
table is generated from that LEF by ``scripts/pin_table.py``; release 1.1's
LEF gives the same table. The floorplan fixes each group's edge and channel,
and the pin placer sets the positions along it in each run: against the
abstract LEF of run R2, the stream inputs moved from y 638 to 871 um, so a
later layout can differ by that much. Nothing is placed on the north edge.

==============================================  =====  =======  ================================
pins                                            edge   layer    position (um)
==============================================  =====  =======  ================================
``s_axis_tdata``, ``s_axis_tvalid``,            west   met3     y 444 to 769
``s_axis_tlast``
``m_axis_tdata``, ``m_axis_tvalid``,            east   met3     y 615 to 667
``m_axis_tlast``
``clk``, ``rst_n``, ``test_mode``,              south  met2     x 741 to 779
``scan_en``, ``scan_in``, ``scan_out``
``apb_*`` (79 pins)                             south  met2     x 1,466 to 1,517
==============================================  =====  =======  ================================

The stream pins sit at the height of the band so that the FFT and the DMA
can reach them in a straight line. The south pins come out of the two
channels between the south SRAMs, and the chip should route to them from the
south.

Supplies
========

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, for the cells
and the SRAMs. Its own grid is met1 rails, met4 straps and met5 straps. The
met5 straps (1.6 um wide, 54.4 um pitch, horizontal) are the block's supply
pins in the LEF. They stop 15.64 um inside the west edge and 10.12 um inside
the east edge, so the chip must run its met5 onto them, or drop vias from met5
straps of its own that cross them, rather than abut at the edge. The block
routes signals on met1 to met4 only, and met5 carries nothing but the straps.

The static drop was 0.055% in runs R8 and E5 (and R7) with every met5 strap fed. That is a lower bound,
because the real drop depends on how the chip's grid feeds the straps. The
specification allows 2% on each rail.

Clocks
======

``clk`` (12.207 ns) and ``apb_clk`` (20 ns) are asynchronous to each other.
Both enter in the south edge, and each pin drives ``clkinv_8`` entry
inverters beside it (the own tree of the specification's clocking section). The
tree's insertion delay and skew, from the pin to every register and SRAM
clock pin, are:

=========================  ===============  ===============  ===============  ===============
run                        ``clk`` at ss    ``clk`` at ff    ``apb_clk`` ss   ``apb_clk`` ff
=========================  ===============  ===============  ===============  ===============
R8, ``shimoni``            2.888 - 3.420    1.113 - 1.289    1.843 - 2.285    0.698 - 0.870
E5, ``shimoni_eco``        2.879 - 3.396    1.111 - 1.282    1.838 - 2.278    0.697 - 0.870
R7 (release 1.1)           3.004 - 3.515    1.167 - 1.311    1.819 - 2.265    0.692 - 0.866
E4 (release 1.1)           3.006 - 3.527    1.168 - 1.318    1.799 - 2.244    0.685 - 0.859
=========================  ===============  ===============  ===============  ===============

The figures are in ns from the clock pin, over every register and SRAM clock
pin, from ``scripts/clock_report.py`` with sign-off's extracted parasitics of
each revision. Skew at ss is 0.532 ns on ``clk`` and 0.442 ns on ``apb_clk``
in the base of release 1.2, 0.516 and 0.440 ns in its ECO revision; the six
SRAM clock pins lie between 3.024 and 3.106 ns at ss in the base and between
3.014 and 3.102 ns in the ECO revision. Both revisions meet the
specification's 3.5 ns insertion delay at ss, with 80 and 104 ps to spare.
Release 1.1's revisions missed it by 15 and 27 ps.
The ECO revision keeps every clock-tree cell and its place, so its figures
follow the base's within the picoseconds that rerouted neighbours add.

The Liberty models carry these latencies in their clock-to-output and setup
and hold arcs, so the chip's tree should balance the block's clock pins
against its own registers with the models, not with the figures above.

Port budgets
============

The specification gives each port a share of its clock's period, counted
from the mean clock arrival at the block's registers. The chip must meet
these from its side:

================================  =======  ====================  ==================  ===========
ports                             mode     input delay (ns)      output delay (ns)   driver, load
================================  =======  ====================  ==================  ===========
``s_axis_*``                      func     at most 4.9           --                  buf_2, 20 fF
``m_axis_*``                      func     --                    at most 6.1         buf_2, 30 fF
``apb_p*``                        func     at most 9.0           at most 9.0         buf_2, 20 fF
every other port, and all in      both     25% of the period     25% of the period   buf_2, 20 fF
shift
================================  =======  ====================  ==================  ===========

The crossings between ``clk`` and ``apb_clk`` are inside the block, each
bounded to 12.2 ns. No chip-level timing exception is needed for them.

Resets
======

``rst_n`` resets the core and ``apb_rst_n`` the APB slave and its registers.
Each is asserted asynchronously and released through a two-flop synchroniser
in its own clock domain. The chip may assert and release them in any order,
but each must stay low for at least four cycles of its own clock with that
clock running: 48.8 ns for ``rst_n`` and 80 ns for ``apb_rst_n``.

* A core reset alone clears the pipeline, the baseline, the capture state and
  the sweep count. The APB registers keep their values and are sent to the
  core again. The block drops every input beat up to and including the first
  TLAST after release, and outputs are zero until a new capture.
* An APB reset alone restores THRESHOLD, SCALE and the sticky errors to their
  reset values and withdraws a capture request. The stream runs on. The first
  APB transfer after release waits until the seventh ``apb_clk`` edge.
* STATUS.CORE_RESET shows the core's reset two or three ``apb_clk`` edges
  late. Software should wait for it to read 0 before it requests a capture.
* In the release 2.0 revision FADE_COUNT reads 0 after either reset until a
  count published after it has been copied. After a core reset that takes a
  capture and a measurement sweep.

Test mode and scan
==================

With ``test_mode`` high, the reset pins drive the flops directly and the
clock gates pass every edge while ``scan_en`` is high. Shift runs both clocks
at 40 ns. There are nine chains, stitched by location after placement:

=======  ===========  ==========  ======================================
chain    clock        flops       ports
=======  ===========  ==========  ======================================
0 to 7   ``clk``      484 or 485  ``scan_in[0:7]``, ``scan_out[0:7]``
8        ``apb_clk``  143         ``scan_in[8]``, ``scan_out[8]``
=======  ===========  ==========  ======================================

The chain lengths are those of run R10 (``scan_chains.tsv`` of its
placement). In the release 2.0 revision chain 8 is planned at 189 flops, and
the 56 new ``clk`` flops join chain 5, which passes the unwrapper (540
flops).
``scan_in[i]`` enters chain i and ``scan_out[i]`` leaves it. Every chain
shifts on the rising edge and needs no lockup latch, because no chain mixes
clocks. The order of the flops is in ``scan_chains.tsv`` beside the database.
In functional use ``test_mode`` and ``scan_en`` must be held low.

Views
=====

``make views`` builds these for each revision under ``build/handoff``, from
the routed database that sign-off passed. A manifest in each folder names the
source database by its hash and how each view was made.

==================  ==========================================================
view                how it is made
==================  ==========================================================
GDS                 the routed GDS
abstract LEF        ``write_abstract_lef``, with the met5 obstruction removed
                    so that the supply straps can be reached
netlist             ``write_verilog``, without and with supply pins
SPEF                ``extract_parasitics`` with the kit's OpenRCX rules, max at
                    ss, nominal at tt, min at ff
Liberty (ss, ff)    ``write_timing_model``, one corner a session, mode
                    ``func``, from an SDC without ``set_driving_cell``
SDC                 each mode as sign-off reads it, and the project's files
==================  ==========================================================

The Liberty models are written without the SDC's input drivers, so the chip's
own drivers add their delay at the top. Writing one corner a session keeps
the fast model's clock-to-output from taking the slow corner's values.

Estimates
=========

The kit's SRAM model has only a typical Liberty. Every timing arc through an
SRAM, in every corner, and the SRAMs' power therefore rest on typical data
and are estimates. The drop figure is a lower bound, as said above.
