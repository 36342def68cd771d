Macro pins off the routing tracks
=================================

Run 7 took the design of run 6 through scan stitching, the clock tree and
global routing without overflow. With global-route parasitics setup WNS
was +77.9 ps at SS and hold +10.3 ps at FF. Detailed routing then stopped
at its first step, because the router found no way into 4,228 macro pins,
which it reported to lie on no track of their layer. The router's message
is kept in ``tools/logs/routing_pin_access.txt``.

Cause
-----

The floorplan placed each bank row on the row grid, the south row at the
core's lower edge (y = 1.08 um). Both macros have their pins on M4, whose
tracks lie at 0.012 + 0.048 n um, and their pin centres lie on that pitch
only when the macro's origin is a multiple of 0.048 um. 1.08 um is not, so
every one of the 4,228 macro pins sat between two tracks.

Fix
---

``flow/floorplan.tcl`` now moves each bank row by whole rows until every
macro pin lies on an M4 track: the south row up by four rows to 2.16 um and
the north row down by four rows to 116.64 um. The rows stay on the
placement grid that the CI flow check asks for. The bus channel between
the rows shrank from 32.6 to 30.5 um, still over the 20 um minimum of the
floorplan settings.

Run 8 then routed with no violation left. Its bus stage guides still used
the old row edges and overlapped the capture register regions by 1.08 um at
both ends, which sign-off's placement check found (``routed.rst``). Run 9
takes the guide bounds from the moved rows.
