Stream limit ECO of release 1.3
===============================

Release 1.3 is release 1.2's routed layout after a functional ECO. From this release on, a write of 0 to a stream's limit stores 1, because a stream at a limit of 0 held back every header behind it in the input stage and stopped the slice, and the version field of ``ID`` reads 2 (specification, section AHB-Lite registers). The change is one patch, ``eco/limit.patch``, which ``make limit-source`` applies to copies of the RTL, the reference model and the bench under ``build/limit/source``, so that ``rtl/``, ``tb/`` and ``model/`` stay as release 1.2 has them and releases 1.0 to 1.2 and 2.0 still rebuild byte for byte.

The figures here come from the clean run of ``make signoff-limit`` at commit 2ecef46 (run record `Release 1.3: clean sign-off run`_), whose ECO log is ``8_limit_eco.log`` of the variant ``limit``, and from ``make limit-slack-before`` on release 1.2's database in the project's build. The clean run rebuilt releases 1.0 to 1.2 byte for byte (final DEFs 988f824b..., eff21f3c... and 5344515d...), and the ECO wrote the same final DEF (2e05b2d6...) as in the project's build.

.. _`Release 1.3: clean sign-off run`: release_1_3.rst

The patch
---------

The RTL part changes two lines of ``ha_csr``: the limit registers load ``limit_written``, which is 1 where the write data's bits 7:0 are 0, and the version byte of ``ID_VALUE`` is 2. The model stores a written 0 as 1. In the bench only three expectations change: the version check at bring-up (line 910 of release 1.2's bench) and in the AHB test (line 1720) now expect 2, and ``set_limit`` hands the model the written value through its new ``write_limit`` (line 815). Three tests are added, ``limit_read``, ``limit_zero`` and ``id_version``, and because the sign-off command allows 12 bench runs, the run ``ahb`` also runs ``limit_read`` and ``id_version``, and the run ``full`` also runs ``limit_zero``. They cover a write of 0 on every stream and its readback right after the write, values with bits 7:0 at 0 and others, a write of 0 at each hclk offset after ``hresetn``, traffic with a limit of 0 written on one stream and then on every stream, a write of 0 over four live writes with a waiting header, and ``rst_n`` alone with a stream at a written 0 (design review, section Stream limit change).

On release 1.2's RTL the new tests fail (``make limit-bench-old``):

.. code-block:: text

   limit-bench-old: +test=limit_zero failed as expected: ERROR [7862.9 ns, cycle 8259] time-out: interleaved traffic stopped for 4000 cycles, 46 writes not taken (23 of streams written with 0), 2 live, w_hdr_ready 0
   limit-bench-old: +test=limit_read failed as expected: ERROR [554.4 ns, cycle 582] STREAM_LIMIT[0] reads 00000000 after a write of 00000000, 00000001 expected
   limit-bench-old: +test=id_version failed as expected: ERROR [79.4 ns, cycle 83] ID version 1 after bring-up, 2 expected

Changed cones
-------------

``make limit-synth`` synthesizes the patched copy with the slice's synthesis script. ``scripts/eco_cones.py`` (``make limit-cones``) then compares every endpoint of release 1.2's synthesized netlist with the patched one: the inputs of every register, clock gate and SRAM, and every output port. It simulates both netlists on the same 5,120 random vectors of the registers, SRAM outputs and input ports, in blocks with 1/2, 1/8, 7/8, 1/32 and 31/32 of ones, so that an all-zero data byte is frequent. Of 57,885 endpoints, 34 changed: the D pins of bit 0 of the 32 limit registers and of ``rdata_q[8]`` and ``rdata_q[9]``. No output port, clock gate or SRAM input changed. Their cones in the new netlist hold 15 gates and 22 leaves: ``ahb_hwdata[7:0]``, the synchronized hclk reset, ten ``address_q`` bits, ``snapshot_value[9:8]`` and ``transfer_mine``. A change that the random vectors miss would still fail the proof of the layout against the patched RTL below. The search stops on two equal netlists (``make limit-cones-bad-input``).

The layout script
-----------------

``eco/limit_eco.tcl`` (``make limit-eco``, settings in ``eco/limit.mk``) runs on a copy of release 1.2's routed database and writes a database after each step:

============ ========================================================================================
Database     Step
============ ========================================================================================
8_1_cones    The 15 gates created under the prefix ``limit_eco_``, their 15 nets, each leaf taken from the database (an input port behind its port buffer, and for ``ahb_hwdata[2]`` behind a hold buffer too), and the 34 D pins moved onto the new cones
8_2_sweep    The cells that then drove nothing removed, walking back from the nets the D pins left
8_3_place    Each new cell set at the median of its neighbours' places inside the core, fill and decap cells taken out in a window of 4 um by 1.2 um on each side, every other cell locked, and the new cells legalized
8_4_route    Incremental global route and detailed route of the nets whose pins changed
8_5_repair   Timing repair on extracted wires, with every cell and net but the new ones marked dont_touch
6_final      Fill again, a DRC check of the wiring, DEF, netlist and parasitics; then the GDS
============ ========================================================================================

No register was added, so the scan chains, the group map and the stagger map are release 1.2's.

Cells and nets
--------------

============================= ======================================================================
Change                        Cells
============================= ======================================================================
Added (15)                    ``limit_eco_097027`` AND3x1, ``limit_eco_097028`` AND4x1, ``limit_eco_097035``
                              AND2x2, ``limit_eco_098107`` INVx1, ``limit_eco_106099`` OR4x1, ``limit_eco_106100``
                              OR5x1, ``limit_eco_106101`` INVx1, ``limit_eco_106187`` INVx1, ``limit_eco_113295``
                              AND2x2, ``limit_eco_119736`` INVx1, ``limit_eco_119790`` OR3x1 (SLVT after repair),
                              ``limit_eco_139140`` AND4x1, ``limit_eco_142015`` NOR2x1, ``limit_eco_147869`` AND2x2,
                              ``limit_eco_152570`` AO21x1, all RVT but one
Removed (4)                   ``_105713_`` INVxp33, ``_141888_`` AO21x1, ``_141889_`` NOR2xp33, ``rebuffer2906`` BUFx6f
Resized                       ``limit_eco_119790`` (RVT to SLVT, for the slew of its 32 loads); no cell of
                              release 1.2
Moved                         None
Fill and decap                989 taken out in the windows and the rows filled again; 58 names gone, 56 new,
                              27 at the same place with another master
============================= ======================================================================

The placer moved four new cells over 12 rows from their medians, the farthest, ``limit_eco_097027``, by 12.6 um, because the free sites near the CSR's left edge were taken. The router rerouted 41 nets: the 15 new nets, the eight buffered ``ahb_hwdata`` nets and 18 nets of release 1.2 that gained or lost pins (the ``address_q``, reset, snapshot and ``transfer_mine`` outputs and the nets the D pins left). The list is the ECO's report ``8_eco_nets.tsv``. Detailed routing ended with 0 violations, and the DRC check of the final wiring found 0.

Slack before and after
----------------------

In the router's extraction, func at SS for setup and FF for hold, with the flow's constraints:

================================ ===================== =====================
Endpoints                        Release 1.2           Release 1.3
================================ ===================== =====================
32 limit registers, bit 0, setup +349.7 to +416.6 ps   +241.4 to +254.2 ps
32 limit registers, bit 0, hold  +77.9 to +108.8 ps    +58.8 to +69.0 ps
``rdata_q[8]``, setup / hold     +725.2 / +65.8 ps     +777.3 / +46.6 ps
``rdata_q[9]``, setup / hold     +770.2 / +98.9 ps     +742.7 / +39.3 ps
Worst of the slice, setup / hold +8.3 / +9.5 ps        +8.3 / +9.5 ps
================================ ===================== =====================

The new limit path is longer than the old by the zero detect of eight data bits and the OR3x1 that drives 32 registers. The repair resized that cell for its slew and found nothing else to mend among the new cells. Its setup margin of 10 ps is not met by five endpoints elsewhere in the slice (+8.3 ps at worst, as in release 1.2), which it could not touch. The sign-off figures of both releases are in the run record `Release 1.3: clean sign-off run`_.

Equivalence
-----------

``make limit-equivalence`` in the clean run proved the patched synthesis equal to the patched RTL (41 s) and the ECO layout equal to the patched synthesis (34 s), both with the checker's mode ``replace``. A direct proof of an earlier ECO layout (its hwdata inputs still on the port nets) against the patched RTL gave no answer after 1,111 s, so the proof runs in these two steps, as for the earlier releases.

The bad input, ``make limit-equivalence-old``, proves the same layout against release 1.2's synthesis with registers paired by name. In the clean run it ended without an answer (exit 2, 508 s) and named bit 0 of all 32 limit registers as different and no other point. It left ``rdata_q[8]`` and ``rdata_q[9]`` undecided among 58,741 undecided points, because the checker looks only near its first difference. On the earlier ECO layout in the project's build, one of two such runs also named ``u_completion.commit_ord[6]`` and ``u_completion.commit_stream[2]``, which the change does not reach and which the proof against the patched RTL matches. The target therefore passes when the proof fails and names changed endpoints, and it lists any other point it names. With registers matched by behaviour instead, the proof named 16 output ports under a guessed pairing and no changed endpoint, so that form was not kept.

Not checked or open
-------------------

- The proof against release 1.2 does not name ``rdata_q[8]`` and ``rdata_q[9]``. The cone search and the bench (``ID`` reads version 2) show their change.
- The placement windows take out 989 fill and decap cells, and the filler placement fills the rows again, so some decap cells of release 1.2 are now fillers.
- The grid's rails and straps on M1 to M7 share their layers with signal wires, so the frozen check compares only M8, M9 and the vias on either side of M8.
