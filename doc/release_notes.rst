==========================
Eupheme-RXDE release notes
==========================

Release 1.2
===========

Release 1.2 repairs receive defects of the writer and the engines, times scan_en against the OCCs' launch in
capture mode, and keeps release 1.1's rule (REG_CONTROL bit 2). It is a new layout of the whole block from the
repaired sources with the flow of release 1.0, not an ECO: the sources carry release 1.1's rule since bf30ef1, and
``make finish`` builds release 1.2. The layout is R29 (commit 4b57a09), rebuilt unchanged by the release run R30.

Status
------

Release 1.2 is commit dac1268. In a clean checkout of that commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release RUN=R30`` rebuilt the block from synthesis to GDS and the hand-off folder (final DEF byte
for byte that of layout R29, commit 4b57a09), and ``signoff run signoff/eupheme_rxde.toml -j 4 --release`` ended
SIGNOFF PASS: 29 checks passed, nothing open, and the record check found every figure of ``runs/signoff.csv``
reproduced. The project's own checks passed on the same build (runs/r30_release_1_2.rst). Setup is +13.6 ps at SS
and hold +7.9 ps at FF in every mode, and the new capture check of scan_en is met by 365.5 ps. The hand-off
folder's manifest names commit dac1268 and run R30.

Changes seen at the ports
-------------------------

- A zero-length close carries the FIN's sequence. Past rcv_nxt it ends the stream there and bytes before it are
  still placed; at or behind rcv_nxt it releases the context at rcv_nxt, as every zero-length close did before.
  The offload engine gives up a hole with a zero-length close at the hole's first byte.
- ``ST_CTX_CLOSED`` and ``ST_CTX_FREED`` leave before any word of the context's next binding. A released context
  becomes available to the rx side only once its release word has been taken at the east port, so while eg_ready
  is low a ``seg_open`` may find no context where release 1.1 would have reused the released one.
- Ingress discards never delay a release (context 0 was held while they flowed).
- An engine that catches up as its context turns final drains the bytes that came in that cycle before it
  truncates.
- An NVMe/TCP header descriptor leaves only once the pad up to PDO is in order, so it leaves once per PDU and no
  engine waits on a missing pad. A close in the pad gives ``ST_PDU_TRUNCATED`` with the type, the flags and the
  header digest result.
- After a failed header digest the data digest is not framed (status bits 11 and 12 clear, no data digest error
  counted).
- A C2HTermReq is framed with its data after HLEN, whatever its reserved PDO.
- An ingress discard is reported two rx_clk cycles after its first beat is taken.

Release 1.1
===========

Release 1.1 adds one rule to the engines' framing of NVMe/TCP. It is an ECO on the routed database of release 1.0.
The RTL change is a patch in ``eco/`` that ``make eco-source`` applies to a copy of ``rtl/`` and ``tb/``, and the
ECO has its own sign-off configuration, ``eupheme_rxde_eco1.toml`` (now in ``eco/``), with the same limits.

Status
------

Release 1.1 was not signed off, and release 1.2 supersedes it with a new layout that keeps its rule. The ECO's
make rules, scripts, patches and configuration stay in ``eco/`` and run at commit 3f60587. Its ECO (run R26,
built from a clean clone of commit e2f3899) misses setup by
3.6 ps at SS at one endpoint in sign-off, and sign-off's equivalence check leaves 53 of the engines' CRC registers
undecided, while it finds none that differs: the CRC registers keep their 1.0 logic, and the project's own proof
of them stands in (a tool row in ``signoff/pending``). The other checks that were run on it pass, frozen and the
ECO's cell targets among them. The function checks on the patched sources pass (CI); the three timing audits and
a ``--release`` run of the ECO have not been made. ``runs/r26_eco1.rst`` has the figures and what remains.

Changes seen by software
------------------------

- REG_CONTROL resets to 0x0007 instead of 0x0003. Its new bit 2 enables the rule below and is read and written like
  bits 0 and 1. Software that never writes REG_CONTROL, or writes bit 2 set, gets the rule.
- While bit 2 is set, a C2HData with SUCCESS set and LAST_PDU clear ends its context's stream. The context sends the
  PDU's header descriptor (data length 0, not marked as placed) and ``ST_PDU_MALFORMED``, and then no engine word
  until the context is bound again. This holds on a tag hit and on a miss, and no data of the PDU is placed or sent
  as payload. Release 1.0 framed such a PDU by its lengths, placed its data on a hit and ended it with
  ``ST_PDU_DONE``.
- With bit 2 clear the block frames every PDU as release 1.0 does, so writing 0x0003 after each core reset keeps the
  1.0 behaviour.

Every other PDU is framed as in release 1.0: C2HData with SUCCESS and LAST_PDU, C2HData without SUCCESS, the other
NVMe/TCP types and all iSCSI PDUs. The ports, the word formats and the status codes are unchanged. The rule's
outcomes with a tag hit, a failed header digest, a close and a give-back inside the header are given in the
Eupheme-RXDE interface (C2HData with SUCCESS and without LAST_PDU).

Release 1.0
===========

Release 1.0 is commit 42af948. In a clean checkout of that commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release RUN=R24`` rebuilt the block from synthesis to GDS and the hand-off folder (final DEF byte
for byte that of R22 and R23), and ``signoff run signoff/eupheme_rxde.toml -j 4 --release`` ended SIGNOFF PASS:
29 checks passed, nothing open, and the record check found every figure of ``runs/signoff.csv`` reproduced. The
project's own checks passed on the same build (runs/r24_release.rst). The hand-off folder's manifest names commit
42af948 and run R24.

Deliverables
------------

Every view is built from the committed files by ``make``: ``make finish`` runs the flow from synthesis to the
finished layout in ``build/eupheme_rxde``, and ``make handoff`` copies the views into ``build/eupheme_rxde/handoff``
with ``manifest.txt``, which lists each file with its size, SHA-256, the commit and the run. ``make signoff`` does
both from an empty build folder, then the whole sign-off run and the project's own checks. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Deliverable
     - File in the hand-off folder
     - Made by
   * - Routed database
     - eupheme_rxde.odb
     - The flow's finish stage (``flow/finish.tcl``), after routing (``flow/route.tcl``) and the ECO stage
       (``flow/eco.tcl``)
   * - DEF
     - eupheme_rxde.def
     - The finish stage
   * - GDS
     - eupheme_rxde.gds
     - ``flow/gds.py``, merging the finished DEF with the kit's cell layouts; the SRAMs stay empty cells, since
       the kit has no layout of them
   * - LEF abstract
     - eupheme_rxde.lef
     - The finish stage
   * - Gate-level netlist with scan
     - eupheme_rxde.v
     - The finish stage, without fill and tap cells
   * - SPEF
     - eupheme_rxde.spef
     - The finish stage, with the kit's single extraction model, which serves SS and FF
   * - SDF at SS and FF
     - eupheme_rxde_ss.sdf, eupheme_rxde_ff.sdf
     - ``flow/sdf.tcl``, one session a corner
   * - Liberty timing models at SS and FF
     - eupheme_rxde_slow.lib, eupheme_rxde_fast.lib
     - ``flow/views.tcl``, one session a corner, from the functional SDC without driving cells
   * - SDC of func, shift and capture, standing alone
     - eupheme_rxde_func.sdc, eupheme_rxde_shift.sdc, eupheme_rxde_capture.sdc
     - ``flow/handoff_sdc.tcl`` from ``constraints/``, each checked against the committed SDC by
       ``scripts/check_handoff_sdc.tcl``
   * - Manifest
     - manifest.txt
     - ``scripts/handoff_manifest.py``

Documents and records:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - Eupheme-RXDE specification
     - Behaviour, clocking, resets, test, outline and the targets
   * - Eupheme-RXDE interface
     - Ports, their rules and their budgets
   * - Eupheme-RXDE integration notes
     - Pin map, clock pins and arrivals, port slack, resets, test procedure, power and IR drop, constraints by mode,
       the timing exceptions with their reasons, and the hand-off views
   * - Eupheme-RXDE design review
     - Every finding, with its test or run and result
   * - Eupheme-RXDE protocol models
     - The two Murphi models of the mailboxes and the drain (``make model``)
   * - Run records (``runs/``)
     - Each run's figures, with the sign-off excerpts; ``runs/runs.rst`` lists the runs and their commits

Checks that the release rests on:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Made by
   * - Sign-off
     - The machine's ``signoff`` command, configured by ``signoff/eupheme_rxde.toml`` with the locked limits
   * - Self-checking bench and reference model
     - ``tb/``, run by sign-off's bench, coverage, mutants and gate-level simulation checks
   * - OCC netlist simulation, zero delay and timed at SS and FF
     - ``make check-occ`` and ``make check-occ-timed`` (``tests/occ/``)
   * - Four-state reset simulation, scan shift, clock report, floorplan and scan check, SLVT share, premise check
     - ``make signoff-scripts``
   * - Equivalence of the final netlist with the RTL
     - ``make equiv``
   * - Repair prices of the tree stage in force in the route, ECO and finish databases
     - ``make check-repair-config`` (``tools/check_repair_config.sh``), added after 42af948 and run by hand on
       R24's build
   * - Proofs of the OCC select, the OCC clear, the beat reader's reset and engine properties
     - ``make formal`` (``formal/``), outside CI

Known limits
------------

- Power, IR drop and the timing of SRAM paths rest on the kit's typical-only SRAM views and are estimates.
  Sign-off adds the specification's per-macro figure (79.5 mW for the 28 SRAMs) to the power that it takes from
  the SRAMs' own views (129.0 mW, in its per-instance table of R23). If the specification's figure is meant as
  each macro's whole power, the SRAMs are counted twice, and power and drop are high rather than low.
- The locked limits give no budget for the west outputs seg_ready and seg_drop_* (the interface sets 570 ps on
  rx_clk, and sign-off times them so) and none for shift mode.
- Mutants 94 and 96 survive and are argued equivalent; their premises are asserted in every bench run by the
  premise check, but not proved.
- Release 1.0's SLVT share was 34.3% against the specification's 35% (release 1.2: 32.6%). Setup slack moves by
  about 2% of the period with any change of the synthesized text (release 1.0 +21.6 ps, release 1.2 +13.6 ps).
- The kit has no LVS deck and no layout of its SRAMs: sign-off traces the GDS's metal and vias to the cells' pins,
  and the SRAMs are black boxes in DRC and LVS. DRC runs on 155 of the die's 775 windows.
- Sign-off's comparison of the final netlist with the RTL leaves 197 compare points of engine 0's data CRC to
  20,000 random cycles; the project's own equivalence proof (``make equiv``) proved R22's final netlist equivalent
  to the RTL with scan_en and test_mode at 0.
