=====================================
R08 Routed ECO, Pin Access Probe
=====================================

R08 reads R06's routed database back into a new OpenROAD session, changes
nothing, and runs ``detailed_route`` with the settings of the route stage
(4 threads, one iteration). It stopped 16 minutes in, at about 25% of the
first iteration, on the same pin as the ECO trials of R05 and R07::

   Completing 20% with 0 violations.
   [ERROR DRT-1231] Pin lane_path\[2\].u_rx/buffer\[2\].word_q\[3\]$_DFFE_PP_/SE does not have access point

The failure therefore does not come from the ECO's edits. It comes from the
state of the routed database that the session reads back.

Cause
-----

The cell is an SDFHx1 flop (orientation MX) in the lane 2 fence. Its SE pin
has an M2 strap across the cell (x 0.211 to 1.229 um in the cell) and one
access point, on M1 at x 1.215 um, off the strap. The database stores that
access point, but the routed net (net5482, 63 SE pins) ends on the strap
itself, on M2 at x 19.953 um, 1 um away from it::

   NEW M2 ( 19449 60435 ) ( 19950 * 0 )
   NEW M2 ( 19950 60435 ) ( 19953 * 0 )

The main route joins the pin on M2 without using its access point, so other
nets' M2 wires may legally pass over that point. When the routed database
is read back, pin access is computed again with every wire in place, the
point is covered, and the router stops when it reaches the net. The D and SI
pins of the same cell have their access points on their own M2 straps, so
they cannot be covered in this way.

Fix
---

The ECO stage removes the wires of every net on an SE pin of a scan flop
before it routes, so that those nets are joined again through their access
points. A route that still stops on a pin without access ends the stage with
the pins named, because a second attempt in the same session inherits the
broken state (R07). The fix is judged by the next ECO run.

Not checked
-----------

The probe was stopped at the error, so the rest of R06's pins were not
tried. Whether other pins of the design have access points off their own
upper-layer shapes was not surveyed.
