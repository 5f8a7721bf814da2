tile-route-02: first sign-off timing of the routed tile
=======================================================

The back end ran from make on the tile as placed anew from the current RTL (22,286 cells), and
sign-off's slack and electrical checks were run on the routed DEF. Slack passed in both modes at
all three corners. The electrical check failed on one port::

   FAIL  electrical   12 of 13 items passed, 338 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: wb_grant
   PASS  slack        30 of 30 items passed, 339 s

Every other input drives a port register or the repeaters of the scan enable. ``wb_grant`` meets
the AND gate of its register's synchronous reset. The clock-tree stage now puts a BUFx2 behind
each input port whose net reaches logic other than registers and repeaters, before the tree is
built, and keeps it from later repair with set_dont_touch. tile-route-03 is the run with that
buffer.

=========================================  ===============  ===============
figure                                     tile-route-02    tile-route-03
=========================================  ===============  ===============
port_buffers                               fail (wb_grant)  pass
electrical                                 12 of 13         13 of 13
sign-off setup slack (func, SS)            +27.6 ps         +27.2 ps
sign-off hold slack (FF)                   +4.5 ps          +3.9 ps
flow setup slack, extracted (SS)           +5.2 ps          +7.8 ps
flow hold slack, extracted (FF)            +7.4 ps          +4.2 ps
routing violations, antenna faults         0, 0             0, 0
cells (taps and fillers aside)             22,721           23,098
cell area                                  3,616.6 um2      3,638.6 um2
utilization (cells and taps)               66.5%            66.9%
mean clock arrival, SS / FF                158.2 / 91.3 ps  158.2 / 91.5 ps
=========================================  ===============  ===============

The worst setup path at sign-off lies inside the multiply-add lane, from the normalization shift
to the sticky bit (``stage3_magnitude[55]`` to ``stage4_sticky``), and the worst hold path at FF
is a scan link in tile-route-03 and the port ``bcast_data[38]`` in tile-route-02.

The flow reads setup 20 ps worse than sign-off. Its worst endpoints are the scan enable's paths to
the clock gates, which sign-off holds constant, so the two report different paths.
