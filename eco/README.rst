Release 1.1: inverse-engine scaling
===================================

Release 1.1 adds ``INVERSE_SCALE`` (register 0x02), which lets the inverse engine's first one to three stages add without halving. It was built as a functional ECO on release 1.0's routed database, so 1.0's RTL, bench, constraints and flow scripts stayed as they were and make rebuilt 1.0 byte for byte.

The files in this folder are that ECO. They run at commit 40fc025, where ``rtl/`` and ``tb/`` are release 1.0's and the Makefile has the ``eco-*`` targets and ``release-1.1``, with the sign-off configuration ``signoff/pulse_compressor_1_1.toml`` and its list of removed cells. Later commits carry the change in ``rtl/`` and ``tb/`` themselves and lay the design out by the whole flow, so the patches no longer apply and nothing in the build or in continuous integration uses these files. ``obstruct_outline.py`` became a step of the views, ``flow/obstruct_outline.py``.

Goals
-----

Release 1.1 is laid out as a functional ECO on release 1.0's routed database, so that every cell of 1.0 keeps its place. The change needs the input cones of the registers whose next state it alters, copied from a synthesis of the patched RTL: 182 register inputs (the outputs and first delay-line word of the span-1, span-2 and span-4 stages, and the held status word) and eight new registers, the two ``INVERSE_SCALE`` bits and a level register and a rounding-carry register in each of the three stages. That synthesis gives 2,074 gates for these cones. The cones that they replace, 1,420 cells of 1.0 with their hold buffers and antenna diodes, drive nothing afterwards and are removed. Repair then adds about 250 cells: buffers for the level registers' fanout of about 60 loads each, for 53 start nets that the new cones would load past the fanout limit or far from their drivers, and along the held status word's new cones, which run 1,500 um from the link reset register to the status register. A last stage on the routed and extracted result buffers the slowest drivers of any path still within 0.1 ns of failing.

The ECO's goals follow from that. At most 2,500 cells are added (2,082 from synthesis, with a fifth more for repair), and no start cell moves. The ECO itself routes about 3,100 nets again: the new nets, the start nets that gained or lost a pin, and the clock nets beside new cells, which the router would otherwise disturb. The detailed router also moves the wires of neighbouring nets, and sign-off counts those too. In the layouts so far they were about half as many again (1,710 and 1,550), so at most 5,500 nets may be routed again. Every locked target of release 1.0 holds unchanged, and ``bench_compressed_peak`` of the bench is at least 4,000.

The new registers join the scan chains, each behind the nearest register of its own clock, so the chains of 1.1 are longer than those of 1.0 by the registers that each took. A shift program of 1.0 does not fit 1.1, and the chain order is handed over with 1.1's views.

Sources
-------

``inverse_scale_rtl.patch`` and ``inverse_scale_bench.patch`` are unified diffs against ``rtl/`` and ``tb/``. ``make eco-source`` copies both folders into ``build/pulse_compressor_1_1/src`` and applies the patches there in name order, and ``eco/design.json`` names the patched files. ``make eco-synth`` synthesizes the copy with 1.0's synthesis script into ``build/pulse_compressor_1_1/synth.v``, which is the netlist that sign-off's equivalence check holds the ECO database to.

The RTL change adds two flip-flops for the register, held by a feedback multiplexer on the core clock, because a new clock gate would need a change to the clock tree. Each of the three stages holds its decoded level in a register of its own on the chain's clock, since the level enters the butterfly's carry chains and the control register sits at the far end of the block.

Layout change
-------------

No tool computes a functional patch, so ``cone_patch.py`` finds it by comparing the two syntheses. It treats the inputs of every register, clock gate and macro, and every output port, as an end point, and compares each end point's input cone, down to registers, ports and macro outputs, first by structure. Two syntheses of the same RTL differ in structure well beyond a change (ABC maps an unchanged unit a little differently each time), so a cone that differs only in structure is then simulated in both netlists on 16,384 random vectors, from the same values of the named sources. It is taken as changed when the results differ, when it reads a new register, or when it is named in ``changed_registers.txt`` and a SAT proof in Yosys finds the two cones different. The last rule covers the status path, where a difference needs a register-write header with address 0x02, which random values rarely reach. A cone taken as unchanged in error fails sign-off's equivalence check. The result for 1.1 is 182 register data inputs, the outputs and delay-line inputs of the inverse engine's span-1, span-2 and span-4 stages and the held status word, and five new registers.

``functional.tcl`` then edits 1.0's database (``make eco-layout``):

1. Every new gate is created with the new netlist's master, and every new register as its scan twin. Each changed register's data input moves to its new cone.
2. Start cells that no longer drive anything are removed, and in turn the cells that only fed them, with their antenna diodes. ``frozen_except.py`` lists them for sign-off's frozen check, in ``signoff/pulse_compressor_1_1.removed.toml``, and ``make eco-signoff-checks`` fails if a build removes other cells than that list.
3. Each new gate is placed at the mean position of the registers whose cones hold it, and each new register at the mean of the gates it feeds. A new register takes its clock, reset and scan enable from the nearest pins on the same trees, and joins the scan chain behind the nearest register of its clock. The legalizer places the new cells while every start cell is locked.
4. Repair holds every start net and every start cell but the registers, so it can only size new cells and buffer new nets. Every net is timed on placement estimates. New nets longer than 250 um get buffers, and setup repair only sizes new cells, since its buffer and pin-swap moves stop on a held start net (ODB-0372).
5. Nets that gained or lost a pin lose their wires, and an incremental global route and the detailed router route them again (``route.tcl``). Antennas are repaired and the fill is placed again.
6. ``timing.tcl`` times the routed result on its extracted parasitics. On every path within 0.1 ns of failing, each driver whose edge at the slow corner is slower than 0.5 ns gets a buffer beside it, which takes over its loads, and the changed nets are routed again as in step 5. This mends both the new cones' long wires, which placement estimates read about 0.4 ns too fast, and start nets that the router lengthened beside new cells. ``scan_chains.tcl`` then traces the chains from the scan inputs into ``scan_chains.txt`` and fails unless they hold every scan register.

``make eco-gds`` and ``make eco-views`` stream the GDS and write the hand-off views of the ECO database with 1.0's scripts. ``obstruct_outline.py`` then rewrites the abstract's obstructions as one rectangle over the whole outline on Metal1 to TopMetal1, and the views check holds the 1.1 abstract to that (``--whole-outline``). 1.0's views stay as released.

Sign-off
--------

``signoff/pulse_compressor_1_1.toml`` includes the same locked limits as 1.0. Its ``[frozen]`` table starts from 1.0's routed database and keeps ports, pins, pin order, outline and placement. At commit 40fc025, ``make signoff`` runs both configurations and the project's own checks on both databases, ``make release-1.1`` then runs 1.1's configuration once more with the release bars, and CI runs lock, design, bench, coverage and mutants of both configurations. The last sign-off of the ECO database, on the build of commit 821a779, ended ``SIGNOFF PASS pulse_compressor_1_1`` (``runs/2026-12-22-eco-1.1-timing.rst``). Its release run was never made.
