Run 016: the top's IR drop with spread partition currents, and a pin trim at both corners
=========================================================================================

Both trials ran on the databases of run 013 (commit 1b24fcb), in their own
folders, one to four threads, beside the release run 015, with the scripts
of the commit that adds them.

Where signoff's ir check puts a partition's current
---------------------------------------------------

Run 013's ir check gave VDD 2.94% and VSS 2.64% against the top's 2%, each
worst at the centre of a partition (``u_branch3`` at 386.5, 77.4 um). Its
current file shows why. Each partition draws 24.8 mW (35.4 mA a rail), and
all 35.5 mA cross from the top's M6 straps to the partition's 15 M5 straps
through the 420 vias over the partition; summed in 15 um bands of height::

    band (um)   2     17    32    47    62     77     92    107   122   137
    VDD (mA)  0.02  0.00  0.01  0.41  14.68  19.74  0.53  0.02  0.01  0.05

So 97% of the partition's current enters the top's grid through the two M6
straps beside the partition's centre, and the voltage file holds one
terminal for the whole partition, at its centre. The partition's cells draw
that current over all of its 150 um, and inside the partition the
partition's own analysis holds the drop to 0.348% (VDD) and 0.258% (VSS).
The check's model of a hardened partition is the cause of the top's miss,
and the pending row for it starts with 'tool:'.

``scripts/ir_top_spread.sh`` (``make ir-top-spread``) stands in. It maps
the power of each of the partition's 216,232 cells, from the partition's
signoff run, to the nearest M5 strap of each rail and a 5.4 um band
(``scripts/ir_partition_map.tcl``), puts a sink with that current on each
strap piece of each partition (1,680 a rail), and solves the top's grid with
the top's own cells' power from the top's signoff run, the platform's layer
resistances and M8 and M9 at M7's sheet resistance. Its centre model, with
each partition's current on the instance as the check has it, gives the
check's figures first::

    ir_top_spread: centre model VDD 2.936% equals signoff's 2.935%
    ir_top_spread: centre model VSS 2.644% equals signoff's 2.643%
    ir_top_spread: VDD spread worst drop 11.66 mV, 1.666% at u_observe_u_estimator_u_acc0_u_macro_wclk_trunk2 (240.4080, 201.1500)
    ir_top_spread: VSS spread worst drop 11.87 mV, 1.695% at u_observe_u_obs_mem1_u_macro_rclk_trunk2 (240.4080, 201.4200)
    ir_top_spread: PASS both rails of the spread model within 2.0%

With the partition's share (``make ir-split-spread``) the rails come to
VDD 2.014% and VSS 1.953% against 3%. The worst point is now the top edge
of the die above the SRAM band, in the top's own clock buffers. The fault
case (``make ir-top-spread-fault``) puts each partition's current into one
sink at its centre and fails as it must: VDD 34.5%.

Partition pins at both corners
------------------------------

Run 013's clock plan had the four partition ``clk_core`` pins 8.1 ps apart
at SS and 11.4 ps at FF, against 10 ps: the ECO's clock round balances them
at SS before the repair round, whose reroute moves them again. The new trim
(``flow/lemhi_dpd/eco_clock_vt.tcl``, sourced by the threshold stage) swaps
only the flavour of the buffers on each partition's own trunk chain, which
keeps every wire, taking at each step the swap that most lowers the larger
of the two spreads. On run 013's ECO database, at the pins as the top's
timing views read them::

    ECO clock trim: before  u_branch0 271.2/144.3  u_branch1 268.1/135.6  u_branch2 270.3/138.4  u_branch3 275.6/146.1 ps (SS/FF), spread 7.5 ps at SS, 10.5 ps at FF
    ECO clock trim: clk_branch1_trunk2 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, larger spread 10.5 to 7.8 ps
    ECO clock trim: clk_branch3_trunk4 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, larger spread 7.8 to 6.4 ps
    ECO clock trim: after  u_branch0 271.2/144.3  u_branch1 276.4/138.3  u_branch2 270.3/138.4  u_branch3 270.0/144.3 ps (SS/FF), spread 6.4 ps at SS, 6.0 ps at FF
    ECO clock trim: 2 swaps, worst hold slack 6.9 ps before, 6.9 ps after

The stage then found no setup to repair (+16.5 ps, hold +6.9 ps). The
clock plan of the trimmed netlist with run 013's parasitics (a flavour swap
changes no wire) reads the pins 5.1 ps apart at SS (258.5 to 263.7 ps) and
6.9 ps at FF (156.3 to 163.2 ps). The top's flops stay at up to 449.8 ps at
SS against 350 ps. The trim runs in the top's threshold stage from this
commit on.

What the spread figure rests on
-------------------------------

A separate probe of the analysis on the same databases found:

- The sinks carry the current as intended: 35.39 to 35.53 mA crosses the
  M5 to M6 vias of each partition against the map's 35.39 mA, and the
  current through the M8 to M9 vias (226.75 mA) equals the top's cells and
  SRAMs plus four partitions at 0.7 V. Each sink sits up to 2 um from the
  via of its band, so about a fifth of the current enters through the
  neighbouring M6 strap, which moves no figure.
- Band heights of 2.7 and 10.8 um, or equal power on every sink, leave the
  worst drop at 11.66 mV. They move only the drop at the partition straps
  (1.45 to 2.70 mV).
- The worst point (240.4, 201.2 um) is the top's own: signoff's voltage
  file has the same 11.66 mV there. Between the SRAMs at the north edge the
  M2 to M3 via stacks stand 43 um apart (x 235.8 to 279.1 um), and the
  clock trunk buffers in that strip draw through the M1 and M2 rails alone.
  Away from it no top cell below y = 195 um sees more than 5.04 mV. The
  top's margin to its 2% share, 0.33 points, is set by that strip.
- The analysis checked the top's database against its signoff run but not
  the partition's; it now checks both.
