CI placement
============

This is the placement that ``.ci/run`` makes, repeated on a fresh clone of dd5f469 with an empty
HOME, followed by ``make timing``. It is the first placement with the floorplan, power grid and
scan changes of the first route (M6 straps off the M8 supply straps, L1 and L2 two sites apart,
a port buffer at the end of each even-length chain).

Results
-------

``.ci/run`` passed the sign-off step (lock, design, bench with 16 items, mutants), placement,
the placement checks, equivalence of the placed netlist to the RTL and the early sign-off run.
The floorplan script failed once, on the scan chains::

  FAIL scan chains: 32 chains, 149 to 1085 flops, 33758 of 33758 scan flops; ['chain 28 does not reach scan_out after 1084 flops']

The chain was whole. The script followed a flop's output through one buffer only, while chain 28
now ends in two repair buffers and the new port buffer. It now follows up to three buffers or
inverters (clock inverters included) after each flop, passes on this DEF, and still fails on a
copy of it with ``scan_out[28]`` cut from its buffer.

Timing at SS with ideal clocks::

  slow  max   worst     -7.5 ps  total      -21.3 ps
  slow  min   worst     21.7 ps  total        0.0 ps
  fast  min   worst     -6.4 ps  total    -3293.0 ps

============================  ==========  ==========
Placement                     WNS (ps)    TNS (ps)
============================  ==========  ==========
daa974d, first floorplan      -45.9       -178.0
b4dc2dc, first floorplan      -150.6      -11,009.5
dd5f469, floorplan of route   -7.5        -21.3
============================  ==========  ==========

The b4dc2dc placement ran in a CI clone on the earlier floorplan and flow settings. Its worst
paths ran from ``u_dbk.u_vertical.group_p`` through a chain of full adders into the deblocking
filter's first stage (``s1_strong_p``), which synthesis had estimated as met by 1 ps. With the
settings of the first route the same RTL places at -7.5 ps, and the routed block meets setup by
30.3 ps in sign-off, so the filter path is left as it is. It stays the one to watch.

Not run here: the clock tree and routing, which ``.ci/run`` does not reach.
