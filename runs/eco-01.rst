==========================================
eco-01: the ECO stage on final-02, stopped
==========================================

``flow/scripts/eco.tcl`` of commit d283fdd on the final-02 database, 4 threads, outside the
make chain (``SPD_IN`` the final-02 database, its own output folder).

The repair part worked on the stage's own extraction, which read the same slacks as the
sign-off (setup -17.5 ps at SS, hold -17.0 ps at FF):

- 2 leaf clock nets split where clock pins exceeded 55 ps at SS;
- 49 tie cells, 1 slew repair, setup repair on 9 endpoints (13 cells resized), 8 hold
  buffers;
- 10 cells added, 98 nets to route again.

The detailed route did not. Its first pass ended with 3,639,136 markers and some 2,900
connectivity breaks (``checkConnectivity break``, ``s_axis_tdata[20]`` among them),
after 13 minutes of pin access. The run was stopped there. A likely cause, not yet
confirmed: the incremental global route writes guides only for the nets it reroutes, and
the router then takes the other nets' wires as unguided.

The ECO stage stays open: it needs the router to keep every untouched net as it is.
