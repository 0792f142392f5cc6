Keys of the layout steps in make
================================

Release 1.0's ``make`` remade too much in two places. A GDS streamed again
from an unchanged database differs in the dates that KLayout writes into
its BGNLIB and BGNSTR records, and an abstract written again keeps its
content but not its date, so the sign-off run and the top's flow behind
them ran again. The ECO partition's and the ECO top's steps were keyed by
the dates of their inputs, so a new checkout, or the patches applied again
with the same result, remade the whole ECO layout, while a changed repair
script remade nothing (commit ``07746cf`` changed ``fix.tcl`` and the ECO
partition was not laid out again).

Change
------

- ``scripts/gds_digest.py`` gives a GDS's SHA-256 with those dates left
  out, and ``6_final.gds.sha`` beside each GDS holds it, rewritten only
  when it changes. Every sign-off run and the top's GDS are keyed by the
  digest, not by the GDS.
- ``abstract/content.sha`` holds the hash of the partition's LEF and its
  three Liberty files, rewritten only when one of them changes. The top's
  floorplan and final stages, the ECO top and the sign-off runs read it in
  place of the LEF's date.
- Each ECO step has a stamp (``build/eco_rx/stamps/STEP.sha``,
  ``build/eco_top/stamps/STEP.sha``) with the hash of every script that the
  step runs, as the flow's stages have. The patched RTL is keyed by its
  content (``build/eco/rtl/content.sha``), the ECO synthesis is copied out
  only when it changes, and the netlist step gives its patch and netlist
  back their old dates when it writes them unchanged; a stamp of its own
  (``stamps/netlist.done``) marks the step done, so that it does not run
  again at each ``make`` behind a newer synthesis of the same content. The ECO abstract now
  follows the ECO database instead of its GDS.

Test
----

On 2026-12-27 the rules were run on a stand-in build: a copy of the
working tree at this change, every layout step replaced on make's command
line by a script that logs the step and writes its outputs (the GDS with
the current date and fixed content), and the flow's earlier stages marked
done with ``make -t`` after their stamps were made for real. The stamps,
digests and sign-off keys (``build/signoff/drx_rx.sha``,
``build/eco_rx/signoff.sha``) were made by the rules themselves. Each line
is one ``make`` of the ECO partition's GDS and abstract, the partition's
GDS and abstract, and the top's floorplan:

.. code-block:: text

   first build: steps run: netlist insert fix shift final abstract gds rx_gds stage drx_rx abstract (x3) stage drx_top floorplan
   again: steps run: none
   every source touched (a new checkout): steps run: none
   both GDS removed and streamed again: steps run: gds rx_gds
   partition database touched (GDS and abstract written again unchanged): steps run: rx_gds stage drx_rx abstract (x3)
   insertion script changed: steps run: insert fix shift final abstract gds

The test was run again with the netlist step's own stamp in place and
gave the same lines. The two sign-off keys stayed the same on every line. A new date on every
source remade nothing, a GDS or abstract written again unchanged remade
nothing behind it (not the top's floorplan, not a sign-off run), and a
changed insertion script remade the insertion and every step after it.
The test used stand-in outputs, so it shows make's decisions, not the
flow's: that the flow gives the same database for the same inputs at a
fixed thread count rests on the release build (``runs/make_signoff.rst``).

The ECO patches are applied by ``make eco-rtl`` with no offset or fuzz
allowed. With one line of ``rtl/drx_aa_detect.v`` that the patch touches
indented by one more space, ``make eco-rtl`` stopped (``1 out of 2 hunks
FAILED``, status 2), so CI's new ``eco-ci`` step fails on a change to
``rtl/`` or ``tb/`` that breaks a patch.
