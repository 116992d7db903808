Top route 7: the core M6 straps cut at the engines
==================================================

Commit 42721e2 adds ``flow/weta_dbf/pdn_post.tcl`` (``POST_PDN_TCL``) to the
flow of run top_cts_6. The core grid's M6 straps ran the whole width of the
core, over the engines too, where they lay 1.5 to 2.1 um from the engines' own
M6 straps (in the opposite order of nets in the mirrored engines) and joined
nothing: each engine takes its supply from its own straps through the engine
grid's M6-M7 vias. Over an engine M6 is the only horizontal layer the top
has, and those straps took one track in six there. The script cuts each core
M6 strap at the engines' outlines and removes its M6-M7 vias over an engine;
it stops with ``FLW-0994`` if it cuts nothing.

Run
---

``make cts-weta_dbf NUM_CORES=8`` from synthesis (the engine views of run
engine_eco_3 had changed the synthesis stamp), then ``make grt-weta_dbf
NUM_CORES=8``. Figures as the flow printed them; the logs and databases of
this run were lost with the machine's build cache before they were copied,
so no excerpt is kept here.

- Floorplan: 151 core M6 straps cut into 302 pieces, 6,342 M6-M7 vias
  removed; 3,116 V6 vias of the engine grid remain.
- Tree stage: setup -104.57 ps by the flow's own estimate (placement
  parasitics), hold +10 ps, 2,922 hold buffers. This figure was not read again
  in a separate session, as the earlier records' were.
- Global route: the M6 resources rose from 2,204,311 to 2,404,543. Congestion
  markers after 5, 10, 15 and 20 extra rounds: 2,732, 1,542, 1,200 and
  1,631 (run top_cts_6 without the cut: 5,944, 3,514 and 2,694 after 5, 10 and
  15). Each round took about six minutes by then; the run was stopped in its
  twenty-first extra round, not converging.

Diagnosis
---------

The overflow left is horizontal and lies within about 12 um of the south
engines' channel-side edges (x 188 to 200 um over ``u_engine3``, MX, and 212
to 220 um over ``u_engine2``, R180); the north engines are nearly clean. The
nets there are repair-buffer nets, ``u_dispatch`` nets and the slices'
outputs to the engines' window pins. Every engine pin faces the 12 um channel
between the engine columns, so every engine net ends in it; the nets that
come from the west column and the south band reach it across the south-west
engine on M6 or through the channel's south mouth, and the nets that rise on
M7 over an engine near its edge must run on M6 to the channel before they can
drop to the pins.

The cut is kept: it removed half of the markers at each step and costs no
supply path (the engines' straps are joined by their own vias).
