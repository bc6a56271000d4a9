Run flow-check-1: planted faults in the landing check
======================================================

1. Method
---------

``make tile-gpl`` was run on a scratch copy of the project, once for each
planted fault, with the netlist of tile-place-2. The macro fault was planted on
the block's global-placement database, because the tile has no macro. The
floorplan check was run on a placed tile with one pin moved
(``make check-floorplan-fails``).

2. Results
----------

Each fault stopped the flow as the following table shows.

===============================  ============  ==========================================================
Fault                            Stage         Message
===============================  ============  ==========================================================
``get_ports drain_ready``        floorplan     ``constraints: [WARNING STA-0366] port 'drain_ready' not found.``
no output delay on drain_q       global place  ``check_setup: Warning: There are 10 unconstrained endpoints.``
VSS rule on a wrong pin name     power grid    ``19293 supply pins are unconnected, first _056_/VSS``
u_tile0 moved 45 um west         global place  ``macro u_tile0 lies outside the core``
west_strobe moved to north edge  check         ``FAIL west_* must be on the west edge: west_strobe on north``
===============================  ============  ==========================================================

With no fault, ``make flow-check`` passed the floorplan check on the tile's
global placement (23 checks) and ``signoff --early`` gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passed.

3. Not covered
--------------

A tile placed outside the block's core also stops the block's grid
(``PSM-0069 Check connectivity failed on VDD``) before the macro check runs.
The planted runs used a scratch copy. Only the moved pin is kept as a make
target.
