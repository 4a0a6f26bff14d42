Slice build 8: a clean rebuild, and a second ECO round
======================================================

The slice was built from an empty build folder on a replaced machine
(``make -C flow/slice views gds`` at 8 threads) on the scripts of commit
93a7c8d, which adds the hold check to the ECO stage (below), and then
rebuilt from its ECO stage on the scripts of the commit that carries this
record.

The clean build does not repeat slice build 7
---------------------------------------------

Synthesis gave the same 21,004 cells as slice build 7 (sign-off's
``synth_cells``), but the builds part after it: repair at global route read
setup +16.6 ps and hold +10.6 ps at SS, where slice build 7 read setup
+5.1 ps. Slice build 7 had been rebuilt from its power grid on earlier
stages of an older build; those stages were not kept, so where the two part
was not found. On this machine the route stage is repeatable: run again
from the same clock tree database at 8 threads, it wrote a byte-identical
``route.odb``.

The first ECO round
-------------------

The ECO stage of commit 93a7c8d failed on the clean build::

    == after the ECO, extracted
    slow: setup wns 20.5 tns 0.0, hold wns 1.1 tns 0.0
    fast: setup wns 170.6 tns 0.0, hold wns 8.3 tns 0.0
    slew and capacitance violators after the ECO: 1

    u_wb_station.out_data[143]$_DFF_P_/D  320.00  357.83  -37.83 (VIOLATED)

The pin is a writeback input: the port buffer ``input3379`` (BUFx2) at the
south edge, x 49.4 um, y 1.5 um, drives 135 um of wire to the station
register at y 134.3 um. On the extraction before the ECO the pin read
198.4 ps, under the 272 ps (85% of the limit) from which the stage splits a
wire, so the edits left it alone. The stage drops every signal wire and
routes the slice again, and the new wire read 357.8 ps. Over the 65,000
loads that both extractions share, the largest rises were all on writeback
inputs 130 to 160 um long: +159, +64, +46 and +37 ps.

A trial that split every load over 100 um from its driver from half the
limit (``split_wires`` with a long reach of 100) split 180 writeback
inputs; their buffers fell in the channel between the SRAM columns, and
global routing stopped there (GRT-0232, congestion too high). No flow
passes a long reach now; the option stays in the shared helper.

Fix: a second round
-------------------

The ECO stage now runs its edits, reroute and extraction as a round
(``eco_round``), and runs a second round on the new extraction when the
first leaves a slew or capacitance violator or a hold miss at either
corner. Round 1 repeated the failed stage exactly (the same figures as
above); round 2 inserted three buffers on four nets and one hold pad, split the
writeback input ``net1412`` and routed again::

    round 2 router markers: 0
    == round 2: after the ECO, extracted
    slow: setup wns 22.4 tns 0.0, hold wns 0.8 tns 0.0
    fast: setup wns 171.4 tns 0.0, hold wns 7.6 tns 0.0
    round 2 slew and capacitance violators: 0
    hold at slow: +0.8 ps, floor +0.0 ps
    hold at fast: +7.6 ps, floor +0.0 ps
    register clock slew after the ECO: 62.7 ps (u_merge.data_write_data[463]$_DFF_P_/CLK)

The ECO stage took 51 minutes with both rounds.

The hold check (commit 93a7c8d) was seen to fail once: ``check_hold 10.0``
on slice build 7's final extraction stopped with "hold 6.0 ps at the slow
corner is below 10.0 ps"; ``check_hold 0.0`` passed on the same extraction.

Sign-off
--------

slice-signoff-10, the whole sign-off of this build
(``signoff run signoff/smm_slice.toml -j 4 --record``, 10 minutes; excerpt
in runs/slice_signoff_10.txt)::

    SIGNOFF PASS smm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ================  ================
Sign-off figure                 slice-signoff-9   slice-signoff-10
==============================  ================  ================
Setup WNS at SS                 +34.3 ps          +24.6 ps
Hold WNS                        +6.0 ps           +0.56 ps
Static drop VDD, VSS            0.38%, 0.39%      0.38%, 0.39%
Port skew at SS, TT             35.3, 25.7 ps     31.3, 22.1 ps
Register clock slew at TT       44.7 ps           57.8 ps
Cell area                       4,392 um2         4,395 um2
Power                           101.2 mW          101.2 mW
==============================  ================  ================

The worst hold is a boundary path, ``wb_in_data[177]`` to its station
register, at +0.56 ps at SS and +14.6 ps at TT; inside the slice the worst
is +7.6 ps at FF (``u_wb_station.out_data[160]`` to a scan input). The
hold repair of round 2 reported that it could not bring that input to its
8 ps margin (RSZ-0064): the port drives the BUFx12f repeater ``wire1431``
straight, with no buffer of its own. The register clock slew, 57.8 ps
against 60 ps at TT, is the leaf under ``u_merge.data_write_data[463]``,
whose leaf buffer the stage had already sized up. Both margins are thinner
than on slice build 7 and are listed as open in the README.
