Synthesis: the platform's area script against Yosys's own ABC script
====================================================================

A synthesis-only comparison on RTL cbc34e6 (the refrozen RTL), run on
2026-12-23 in folders of their own. Both variants are ``flow/stages/synth.tcl``
of commit 46f6ad5 with the per-module copy left out; they differ only in the
ABC call on the flat netlist:

- ``base``: ``abc -script $FLOW_HOME/scripts/abc_area.script`` (strash; dch;
  map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c), as every
  run up to route-7 used it;
- ``default``: ``abc`` with no script, so Yosys's script for a Liberty
  library with ``-constr``: strash; &get -n; &fraig -x; &put; scorr; dc2;
  dretime; strash; &get -n; &dch -f; &nf {D}; &put; buffer; upsize {D};
  dnsize {D}; stime -p.

A third variant with ``map -a`` in place of ``map -B 0.9`` in the area script
gave 102,294 cells and was not taken further.

Each netlist was then read into OpenROAD with the slow Liberty views and
constraints/func.sdc, every cell put at one point (no wire),
``repair_design`` run to buffer the high-fanout nets, and the worst setup
paths reported. Cells are counted without ``sg13g2_buf_*``, ties and SRAMs,
as sign-off's size check counts them (signoff-4's check read 103,500 for
the base netlist).

.. code-block:: text

                         base          default
   cells (no buffers)    103,567       86,611
   area with ABC's bufs  4,077,124     3,229,188 um2
   worst on clk, no wire +0.279 ns     +1.172 ns
                         (tracker      (a RAM's read data,
                         record_decided) b_dout to its register)
   worst on pclk         +8.819 ns     +9.368 ns

The asynchronous group read -13.5 ns in both, on the unbuffered reset tree
that placement builds; it says nothing about the script.

Yosys's script optimizes the logic (fraiging, rewriting, choice computation)
before mapping for delay, which the area script leaves out, so it gives 16%
fewer cells and a shallower worst path at no wire. The flow takes it from the
next commit on; the first full build with it is the release run signoff-6.
Whether the placed and routed block keeps the advantage is for that run to
show; wires are not in this comparison.
