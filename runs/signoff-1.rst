First whole sign-off run
========================

The layout of route-3 was built from commit 24cff63 (RTL of 349b7d8) and
judged, with the sources of commit 11a16b5, by the whole sign-off run in both
modes, at the SS, TT and FF corners with extracted parasitics. It took 64
minutes on four cores while other runs shared the machine.

Scan chain end
--------------

The run before it, route-2, passed setup and hold, but its routed netlist
was not equal to the RTL. The crossing search showed the bridge's request
flop reaching ``u_host_regs.write_data[2]`` in the core domain. Repair had
turned the end inverter of chain 15 into one half of an inverter pair that
also fed the functional NOR of ``write_data[2]``, and the reorder after the
tree then traced back through that pair and re-pointed it at the chain's new
last flop, the request. The four-state reset check also failed on the same
netlists, because ``scan_out`` showed the state of unreset flops after reset.

Each chain now ends on a gate that ANDs it with ``scan_en``, behind an
inverter for chains of odd length. The inverter and its net are kept from
repair, and the reorder moves only the input of that end cell, after walking
back through plain buffers. Equivalence of the routed netlist, the reset
check and the scan shift of all 16 chains then passed.

Result
------

Every check passed but two::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.3891 % (at most 3), 23.7 mV at g_dest[2].u_dest_queue.u_queue_ram.u_regfile
            fail drop/VSS: 3.1694 % (at most 3), 22.2 mV at g_dest[2].u_dest_queue.u_queue_ram.u_regfile
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for margilan_sxe

============================  ==========================  ==========================
Figure                        func                        shift
============================  ==========================  ==========================
Setup slack SS / TT / FF      +14.1 / +130.5 / +183.5 ps  +65.5 / +243.6 / +345.3 ps
Hold slack SS / TT / FF       +17.2 / +10.8 / +6.8 ps     +17.2 / +10.8 / +6.8 ps
Clock skew, port skew         81.9 ps, 24.6 ps
Router violations, DRC        0, 0 (162,626 markers of stock rules not judged)
Mutants                       29 of 30, and 19 of 20 in control logic
Coverage                      100% of lines and branches
Power (TT, workload)          192.1 mW, of which 167.7 mW in macros
============================  ==========================  ==========================

The eight worst drop points were the eight queue memories. Over each queue
the core grid's M7 straps stopped at the macro, so a queue's current ran on
M6 to the macro's edge before it could rise to the mesh. The macro grid now
carries its own M7 straps at a 5.4 um pitch, joined to M6 and M8 over the
macros. The bump array was also centred on the core, which puts a column of
bumps over the queues along the east edge. Each change was judged by the
sign-off checks ``power`` and ``ir`` alone, on the workload's activity at the
typical corner.

=======================================  ==========  ==========
Grid and bumps                           VDD drop    VSS drop
=======================================  ==========  ==========
``signoff-1``: first grid, 5 columns     3.39%       3.17%
``ir2``: first grid, centred columns     2.99%       2.86%
``ir3``: M7 over macros, centred         2.67%       2.54%
=======================================  ==========  ==========

The layout of ``ir3`` was built from commit d1ed7d8. Its setup slack in the
router's timing was +15.5 ps and the router left no violation.

The record check fails until a release run writes ``runs/signoff.csv``.
