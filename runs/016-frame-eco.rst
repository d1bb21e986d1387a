016: ERROR.FRAME write-1-to-clear in metal alone, level nunki_clv_m4_eco
=======================================================================

The change makes ERROR.FRAME a write-1-to-clear flag on the derivative, on
release 1.2's final DEF of ``nunki_clv_m4``, with cells of one spare group.
``make signoff-record-eco`` on the build of this record gave SIGNOFF PASS: 29
checks passed, antenna, rebuilt, levels and faults had nothing to judge, and
the 28 figures went into runs/signoff.csv. The release run of the level
compares with them.

Base database
-------------

The derivative's unchanged scripts rebuilt its final DEF from synthesis. Its
SHA-256 digest, committed as ``runs/nunki_clv_m4_release_1.2.sha256``, is
edd6aaa2aeaa577545b4b52081604463ac9f5130fa3fa090bac87257fab0b315. Release
1.2's own runs (records 013 and 014) kept no digest. The clean clone of that
release built netlists and final DEFs byte-identical to the recording build
(record 014), the flow is deterministic at 8 threads, and this rebuild's own
final report reads setup +27.98 ps, the figure of record 013. The digest is therefore that of release
1.2's DEF as far as a rebuild can show. The ECO stage stops on any other DEF.

Cells and nets
--------------

``flow/frame_eco.tcl`` found every net by its function and took the cells of
``spare_r0c0``. Of the two groups whose flops hang on ``fabric_clk``, it is
14.6 um from the register block's centre and needs 82.5 um of new wire to
the nets that it connects, against 12.8 um and 95.0 um for ``spare_r1c0``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - ``spare_r0c0_nand2x1_0``
     - qualified frame bit, inverted: NAND of the frame bit and START pending low
   * - ``spare_r0c0_invx2_0``
     - qualified frame bit
   * - ``spare_r0c0_sdfhx1_0``
     - qualified frame bit one cycle late (``frame_qualified_last``)
   * - ``spare_r0c0_ao22x1_0``
     - clear: ERROR write strobe with write data bit 0, or accepted start
   * - ``spare_r0c0_nor2x1_0``
     - flag held: set and not cleared
   * - ``spare_r0c0_aoi22x1_0``
     - next flag, inverted: rise of the qualified bit or flag held
   * - ``spare_r0c0_nor2x1_1``
     - next flag, low in the fabric reset
   * - ``spare_r0c0_sdfhx1_1``
     - FRAME flag (``error_frame``)

The nets that it connected, which bound the nets-rerouted goal of 17:

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
     - Count
   * - new
     - ``frame_qualified_n``, ``frame_qualified``, ``frame_qualified_last_n``,
       ``frame_clear``, ``frame_flag_n``, ``frame_hold``, ``frame_next_n``,
       ``frame_next``
     - 8
   * - gain a spare input
     - ``_031241_`` (frame bit), ``_031558_`` (START pending low),
       ``_059183_`` (ERROR write strobe), ``net7168`` (write data bit 0),
       ``net3844`` (accepted start), ``_028602_`` (synchronized fabric reset)
     - 6
   * - lose pins
     - ``_000003_`` (the frame bit inverted, which gave up the multiplexer's
       two pins), ``spare_r0c0_low_gates`` and ``spare_r0c0_low_flops`` (the
       group's tie nets)
     - 3

The only pins of a cell that is not a spare to change are ``_108081_/A2`` and
``_108081_/A3``, both inputs of the ``OA332x1`` that gives ERROR bit 0 of the
read multiplexer, which moved from ``_000003_`` to ``frame_flag_n``. The
script reports them.

Wiring
------

The first attempts, in a scratch session with every other net held as
special wiring, failed in three ways before the wiring passed:

- A net that gains a pin, given back its wiring as special wiring with all
  its old pins, made the router stop for want of an access point on those
  pins (DRT-0073). Left as regular wiring, it was routed anew, losing its M6
  segment (``_031558_``).
- The global router takes a net with special wiring for routed and made no
  guides for it. The wiring is now put back after global routing.
- Trimming the frame bit's branch down to M5 left the stub's landing on M5
  under the minimum area. The trim stops at M4 on a net that reaches M5, and a
  tie net, which stays on M4 and below, is routed anew.

In the run of this record, the six gaining nets were routed from their new
pins to a point on their own wire on M2 or M3, the eight new nets and the two
tie nets were routed on M2 to M5, and the frame bit's net kept its branch to
the multiplexer from M4 up as a stub (29 of 35 wiring items). The design rule
check over the changed nets' area (9.8 to 29.6 um by 0.3 to 41.9 um, plus
2 um) found no violation, and neither did antennas over the whole layout.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - base_layers, pins, pin_order, outline, clock_tree
     - 0 changes each
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 17, the nets that the change connects

``except = ["spare*"]`` was in the first configuration and made the check
fail (``1 frozen.except names that match no change: spare*``): the spares
keep their masters, places and clock pins, so no kept item changes for them.
The configuration gives no except.

Timing of the changed paths
---------------------------

From ``flow/frame_timing.tcl`` on the flow's parasitics, functional mode,
slack in ps.

.. list-table::
   :header-rows: 1

   * - Path
     - SS setup
     - FF hold
   * - before: frame bit of the status copy to ``ahb_hrdata[0]``
     - +819.7
     - +110.5
   * - after: FRAME flag to ``ahb_hrdata[0]``
     - +835.5
     - +105.0
   * - after: into the delayed qualified bit (from ``u_start_ack_sync/q``)
     - +164.3
     - +71.1
   * - after: into the flag (from ``ahb_hwdata[0]`` at SS, from the delayed bit at FF)
     - +821.9
     - +37.6

Every new path holds at least +37.6 ps at FF, above the +5 ps asked, so no
spare buffer was added. The level's worst paths are the derivative's: setup
+36.4 ps in the reciprocal and hold +13.4 ps at FF, as in run 015.

Sign-off
--------

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed   28 of 30 caught, control 18 of 20
   PASS  coverage     3 of 3 items passed   lines 99.5%, branches 98.9%
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed   105 of 522 windows
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS nunki_clv_m4_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's equivalence check (``make equivalence-eco``) did not decide the changed netlist
against the patched RTL. Three runs ended INCONCLUSIVE: mode replace with the
patched synthesis' stages as hints (no relation between the registers after
791 s), the same with the base synthesis' stages (754 s), and mode reset with
both resets named (840 s); a fourth with only moved registers searched found
that they are not moved registers. The two new flops keep their spare names,
which no stage of synthesis gives. signoff's equiv (against a synthesis of
the patched RTL) and rtl (against the patched RTL) prove the netlist in this
run. The miss is listed. Record 020 closes it with a fifth attempt of
another kind, a key-point map of the two spare flops.

.. image:: ../doc/layout_frame_eco.png

The southwest corner (8 to 30 um by 8 to 42 um) with the wiring of the 17
changed nets alone: the spare group at about (14, 14) um, the multiplexer cell
at (27.4, 20.8) um and the status copy's frame bit at (15.7, 39.2) um.
