Run route-20: threshold swaps for flat timing at the front and the top
======================================================================

Flat timing across the levels missed setup in the ``func`` mode at SS in run release-1.0, by 20.0 ps in the base
(TNS -325.9 ps, 42 paths) and 15.3 ps in the fast-reroute revision (25 paths). Two groups of paths failed. We fixed
both by threshold swaps on the routed databases, in a new stage ``5_5_swap`` (``flow/scripts/swap_routed.tcl``) that
follows the routed ECO at the front and at the top. A swap keeps the cell's outline, pins and wires, so the stage routes
nothing, and it stops if any net has lost its wires.

The bank and the revised bank are release-1.0's databases, unchanged. The front is release-1.0's routed database with
the new stage. The top was rebuilt from its floorplan with ``make top-final`` at eight threads, because the front's
timing views changed, and the revision's top was made from it by ``make eco-frr-top``.

Header inputs into the front
----------------------------

Each header input of the front carries two ``HB4xp67`` hold buffers of the regular threshold from the hold repair at
placement. At the front's own sign-off these paths kept up to 80 ps of hold at FF, and the buffers took about 300 ps
at SS::

     360.00  634.77 v input external delay
     128.39  771.66 v hold4494/Y (HB4xp67_ASAP7_75t_R)
     167.97  939.63 v hold1036/Y (HB4xp67_ASAP7_75t_R)
      70.57 1010.20 v _21967_/Y (AO21x1_ASAP7_75t_R)
              14.20   slack (MET)

Flat timing read the same path 34 ps worse (-20.0 ps), because the top's clock latency to the front is about 530 ps
at SS and the derates then open a wider gap between the launching reference and the capturing register than the
front alone sees, with no reconvergence credit for an input port. The hold buffers on the 63 header-input paths
under 60 ps of setup at SS now take the low threshold, 126 buffers, while hold at FF through each keeps 15 ps. No
buffer was refused. The worst header path at SS in the front's own timing went from +14.2 ps to +60.4 ps, and the
worst hold at FF at the header inputs stayed at +9.4 ps (``u_skid.spare_data[33]``, whose buffers were not swapped).

The earlier attempt of release-1.0, a front whose hold repair took only low-threshold buffers, doubled the buffers and
congested the router. The swap changes only the 126 buffers on the failing paths.

Paths into the banks
--------------------

The other failing paths ran from the top's ``op_valid`` and ``front_reset_n`` registers into banks 2 and 3 (base
-3.7 to -5.2 ps, revision -14.0 ps at bank 3's clock gate). The top's own timing gave ``op_valid[3]`` into bank 3 +45.4
ps on the bank's view, so the view read this path 59 ps better than flat timing did in the revision: the views' check
arcs carry no derate (about 32 ps on this path), the revised bank's arc is 11.6 ps longer than the base bank's, and
the ``INVx1`` that drives the long wire to the bank's pin gives a slow edge to the bank's input buffer.

The stage now holds paths into the partitions to a setup uncertainty of 100 ps at the partitions' clock pins, 75 ps
over the SDC's 25 ps, in the flow alone. A first build with 55 ps left ``op_valid[2]`` into bank 2 at -2.1 ps in the
revision's flat timing. At 75 ps, ``repair_timing -sequence vt_swap`` swapped 151 cells, most of them the header
ports' ``BUFx2`` buffers, the two inverters that drive ``op_valid[2]`` and ``op_valid[3]`` to their banks, and
``op_valid[3]``'s flip-flop. Three swaps were refused by hold at FF.

Two traps came up on the way:

- In the first build the repair's undone moves left 176 nets without wires, and the final extraction then had no
  parasitics for them (``op_valid[3]``'s output net read 23.5 ps of clock to output where its wire gives 39.1 ps).
  The setup pass now keeps only its list of swaps, and the verify passes make them again on the routed database with
  ``replace_cell``, which keeps the wires. The stage checks that every net still has its wires.
- The same build swapped ``op_valid[3]``'s flip-flop with both corners loaded, which left its scan path into
  ``op_window[50]`` at -17.6 ps of hold at FF and -27.3 ps at SS. Each swap is now checked in a session of one
  corner each, at FF and at SS, and kept only while the cell's outputs keep 5 ps of hold or what they had without it.

The top's routed ECO also puts hold buffers at the top's header inputs, for the hold of the top's own timestamp
register ``now``. On ``hdr_timestamp[31]`` its ``HB2xp67`` stood ahead of the port buffer, on the front's path too, and
held the base at -1.9 ps in flat timing. Hold buffers on paths that still miss the margin therefore take a faster
threshold as well, while hold at FF through them keeps 5 ps. ``hold8059`` went to the super-low threshold, which left
``now[31]`` with 14.5 ps of hold at FF.

Flat timing
-----------

``scripts/flat_timing.tcl``, worst setup and hold in ps (TNS in brackets where negative):

.. list-table::
   :header-rows: 1

   * - Revision, mode, corner
     - release-1.0 setup
     - route-20 setup
     - release-1.0 hold
     - route-20 hold
   * - base, func, SS
     - -20.0 (-325.9)
     - +4.8
     - +8.3
     - +5.4
   * - base, func, FF
     - +165.2
     - +171.0
     - +4.4
     - +4.4
   * - base, shift, SS
     - +19.1
     - +12.7
     - +8.3
     - +5.4
   * - base, shift, FF
     - +161.4
     - +149.5
     - +4.4
     - +4.4
   * - revision, func, SS
     - -15.3 (-221.3)
     - +4.8
     - +8.3
     - +5.4
   * - revision, func, FF
     - +170.2
     - +174.8
     - +2.8
     - +1.5
   * - revision, shift, SS
     - +19.1
     - +12.7
     - +8.3
     - +5.4
   * - revision, shift, FF
     - +161.4
     - +149.5
     - +2.8
     - +1.5

Every mode and corner passes at both revisions. The worst setup path in ``func`` at SS now lies inside the front
(``u_label.walk_kept[1]`` into ``label_labels[1]``), as in the front's own sign-off (+4.7 ps). The boundary report
gives the front's inputs +6.6 ps (base) and +15.8 ps (revision) at SS, and the banks' inputs at least +5.0 ps. The
revision's worst hold at FF, +1.5 ps (release-1.0: +2.8 ps), is the header input ``hdr_data[597]`` into the front's
skid register, whose one hold buffer and port buffer were not swapped.

Sign-off
--------

Each changed configuration was run with ``--record`` and then again with ``--release``, the partitions' runs before
the tops'. The release runs also pass the record check, which compares their figures with those just recorded in
``runs/signoff.csv``. The banks' databases and GDS are release-1.0's, and their release-1.0 runs stand.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Port skew (ps)
     - IR (%)
     - Power (mW)
   * - fpc_front
     - PASS, 27 passed (release bars: 28)
     - +4.7
     - +23.9 / +4.3
     - 18.2
     - 0.60
     - 22.5
   * - fpc_top
     - PASS, 29 passed (release bars: 30)
     - +11.9 (route-19: +7.0)
     - +11.3 / +4.5 (+13.2 / +4.6)
     - 37.7 (38.5)
     - 1.07
     - 405.2
   * - fpc_top_frr
     - PASS, 30 passed (release bars: 31)
     - +11.9
     - +11.3 / +4.5
     - 37.7
     - 1.07
     - 405.4

The revision's top keeps its ``[frozen]`` table (6 of 6 items) and the goal of no cell changed against the new base
top. Bit 58 keeps +265.0 ps of setup and +229.9 ps of hold at SS, and +523.0 ps and +125.7 ps at FF.

The project's own checks on these databases pass: scan shift through every chain of both revisions, the mutant and
reset proofs, the four-state simulation, port skew across levels (base 34.3 to 36.1 ps, revision 37.3 to 39.1 ps,
front 22.7 ps), the SLVT share (3.1%, revision 3.3%), utilization, channels, the compare stage (+76.4 ps), flat timing
and the bench figures.

Hand-off
--------

``make handoff`` wrote both revisions' views again from these databases (``build/handoff/base`` and
``build/handoff/frr``). Each read back in fresh sessions::

    1236 ports compared, 0 disagreements
    Clock arrivals at the budgets' reference registers (ps)
      u_skid.entry0[223]$_DFF_P_/CLK           early    492.8  late    577.1
      request_address[6]$_DFF_P_/CLK           early    216.4  late    251.1
    HANDOFF REVISIONS: PASS

The 2,134 setup, hold and clock-to-output arcs of each corner's models are equal in both revisions, and only the
clock insertion figures differ. The hand-off's own flat timing passes every mode and corner at both revisions. The
base models' minimum insertion of ``clk_core`` at FF still stands above the maximum (284.8 against 150.2 ps), as
before, with the cause not found.

Not run
-------

The levels were not built from a clean clone: the front's stage ran on release-1.0's routed database and the top was
rebuilt from its floorplan in the same build folder. A clean ``make signoff`` and ``make handoff`` of this commit,
about five hours, has not been run.
