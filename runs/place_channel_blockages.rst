Placement: channel blockages removed
====================================

The first placement of the real units ran with a partial placement blockage of
50% density in each SRAM channel. The units were joined by a provisional top
level written for the layout trial, since the project's top level had not yet
landed, so the figures are those of the units and not of the final netlist.
Synthesis gave 40,888 cells (8,794 flops), and the floorplan came out at
307.5 x 230.9 um of core at 51.9% utilization.

Timing at the slow corner after placement missed by 332 ps in mission mode:

::

    u_output_store.o1_wdata[6]  slack -331.6  logic 269.0  wire 688.7  length 335.6 um
    u_output_store.vout_data    slack -231.6  logic 607.1  wire 273.3  length 311.8 um
    u_output_store.o0_wdata[11] slack -213.2  logic 253.6  wire 590.1  length 317.1 um

The worst path started and ended on the same flop, 0.9 um apart, yet ran over
335 um of wire. Legalization had moved the cells by 7.9 um on average and up to
138 um, and had added 17% to the wire length. Comparing each cell's place
before and after legalization showed 5,408 cells moved by more than 20 um,
nearly all of the output store's logic. Global placement had packed it into
the top of the channel between the two output SRAMs, and the legalizer, which
keeps the channel under the blockage's density, pushed it out to the centre.

We removed the partial blockages. Global placement then left the side
channels between 3% and 17% full, so they keep ample room for the SRAM hold
buffers without a blockage, and legalization moved no cell by more than 28 um.

======================================== ============== ==============
figure                                   with blockages no blockages
======================================== ============== ==============
cells moved over 20 um in legalization   5,408          46
legalization wire length growth          17%            2%
setup WNS, mission mode (ps)             -331.6         -17.1
setup TNS, mission mode (ps)             -5,903.3       -43.4
setup WNS, shift mode (ps)               +454.6         +443.9
======================================== ============== ==============

The three paths still short in mission mode are logic depth in the RTL
(output_store fetch_word to o0_addr and o1_addr, 668 ps of logic, and regs
cmd_strb to size_ok, 650 ps). Hold is not judged before the clock tree is
built. Congestion was estimated on the placement only, not routed.
