P4: top ports and cross-column buses
====================================

The top of commit 1b7c8c3, with the reset tree and one register per region on the buses that cross the column,
placed at -1,514.6 ps and -607.5 ns. The reset paths were gone. The worst groups were:

::

    scan_out            26 endpoints  -1514.6   chain tails of the north slices reach the south scan pins
    u_reqdist ... slice_data  820     -1151.0   request pins to the west-edge register, 545 ps of wire
    u_rescol ... entry        308      -968.8   res_ready through eight levels and a 19-fanout net

``res_ready`` entered the result buffer's entry enables through about eight levels of logic, and the input
delay of 330 ps left about 340 ps inside. The request registers were placed far from their pins.

Changes in hand after this run: the outer result port is rebuilt so that ``res_ready`` feeds one or two gates
before registers. Still open: the chain tails at ``scan_out`` are timed in the functional modes, and the port
units are not guided to their pins in the floorplan.
