Trial synthesis
===============

The first synthesis of the full RTL sets the lane count. It ran as
``make synth`` (``LANES=8``, the default) on the slow corner (SS, 0.63 V,
100 C) with the LVT and SLVT libraries, the three memory macros and the
functional constraints. It took about 10 s on eight threads. The run used the
RTL of commit 349b7d8, before the scripts were committed. The
tool's own log lines are kept in ``tools/logs/synthesis.txt``.

Size and lane count
-------------------

The lane count was also built at 4 and 6 with the same script, to see how the
size follows it. Each lane adds about 7,200 cells, against the 9,000 of the
estimate, and the shared logic (ingress, crossbar outputs, queues and host
path) takes about 11,000.

===== ================= ======= ========= ================ ==================
Lanes Estimated cells   Cells   Registers Area (um2)       Standard cells
                                          with macros      only (um2)
===== ================= ======= ========= ================ ==================
4     45,000            39,897  14,447    23,495           6,869
6                       54,162  20,133    33,582           9,561
8     82,000            68,791  25,819    43,694           12,277
===== ================= ======= ========= ================ ==================

``LANES`` stays at 8. The count rises with every lane, and 8 is the highest
count that the design offers, so no other count comes nearer to 82,000 cells.
The requirements accept 4 to 9 lanes, but the design stops at 8 for the reasons
that the specification gives under Lane count: nine lanes cannot each send one
event per cycle into eight destinations (at most 8/9 of full rate), and a
fifth lane column does not fit a band of the floorplan. The floorplan was
drawn for 8 lanes and needs no new bands. The netlist has 16% fewer cells
than the estimate, but not less area (see below).

At 8 lanes the netlist holds these cells.

============================================ =========
Figure                                       Value
============================================ =========
Cells, macros included                       68,791
Macros (8 of each memory)                    24
Standard cells                               68,767
Logic cells, buffers and ties aside          68,500
Buffers and tie cells                        267
Flip-flops (DFFHQNx1 to x3)                  25,819
Inverters                                    12,673
Clock gates, instantiated and inferred       292 and 733
Area, macros included (um2)                  43,694
Macro area (um2)                             31,417
SLVT share (``scripts/vt_share.tcl``)        12.2% (8,383 cells)
============================================ =========

Every flop stores its RTL value, and the flop cells have only an inverted
output, so 8,196 of the 12,673 inverters sit right behind a flop.

The scan swap to SDFH will add about 0.073 um2 per flop, about 1,880 um2 in
all, so the standard-cell area with scan is about 14,160 um2. With the
31,778 um2 that the plan counts for the macros, the core needs about
76,600 um2 at 60% utilization. That is about 5% more than the planned 156 by
468 um, so the outline grows a little at RTL freeze and the height still holds
both node-memory bands.

Clock gates
-----------

Inferred gates on the x1 cell split each enable into sets of six or seven
flops. The x3 cell drives a whole FIFO entry and halves the number of gates
that the clock tree must balance, for slightly less area. The script uses the
x3.

========================= ============== ===============
Inferred gate             Gates          Area (um2)
========================= ============== ===============
ICGx1 (first run)         1,546          43,859
ICGx3                     733            43,694
========================= ============== ===============

Timing at the slow corner
-------------------------

All figures here use ideal clocks, the 5% derates and the clock uncertainty of
the constraints. Synthesis estimates placed wires and the buffers that layout
will add, and by that estimate the core clock is met with 7 ps to spare. Timed
as written, with wire loads by fan-out and without those buffers, the worst
slack is -109 ps (total -12,051 ps). OpenSTA on the netlist alone, without
wires, gives +26 ps.

All twenty worst paths run inside a lane's scaler. It starts at the
lane's selected multiplier register (``g_lane[*].u_lane.node_multiplier``) and
ends at the first product stage (``u_scaler.product_low`` and
``product_high``), through the partial-product select and the first adder rows
of the 32x16 product. In OpenSTA it reads as follows.

.. code-block:: text

   Startpoint: g_lane[2].u_lane.node_multiplier[1]$_DFFE_PP_
   Endpoint: g_lane[2].u_lane.u_scaler.product_low[31]$_DFF_P_
     41.2  131.9 ^ _079816_/Y (OR2x4_ASAP7_75t_SL)
     51.7  250.0 v _092155_/Y (AO222x2_ASAP7_75t_L)
     33.3  283.3 ^ _099516_/CON (FAx1_ASAP7_75t_SL)
     26.2  648.5 ^ _112193_/Y (XNOR2x1_ASAP7_75t_SL)
          674.5   data required time
           26.0   slack (MET)

The select net fans out to 22 pins before the product's first adder row, and
placement will add wire to it. This stage has the least margin in the design
and is the first place to look if layout misses the core clock. The fabric
clock has 791 ps to spare, and the bounded crossings 424 ps.

Hold is not timed by synthesis. OpenSTA shows -14 ps at inputs that go
straight into flops (``in_data`` into the ingress skid register,
``ahb_hwdata`` into the bridge's held data), which the layout flow repairs
with hold buffers.

Checks
------

``make equiv`` proved the netlist equal to the RTL, with ``scan_en`` held at 0
and the clock gates compared as enables, in under 30 s. The early sign-off run
on this netlist passed its ``sdc``, ``constrained`` and ``exceptions`` checks
in both modes, once the configuration gave the driver, the load and the
budgets of ``in_ready``, the scan ports and the shift mode, which the
specification's limits leave out.

Not checked here: hold, the shift mode's timing, wires from a real placement
and the clock tree. Scan is not yet inserted, so the scan ports are still
unconnected.
