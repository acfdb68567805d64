# Global routing capacity

# Reserve only 5% of M6 for the detailed router, in place of the platform's
# 25% on every layer. The power grid's M6 straps already count as blockages,
# so the flat reserve left the gcells at the edges of the queue memories a
# track short, and global routing ended 22 tracks over capacity there.
set_global_routing_layer_adjustment M6 0.05

# Count the spares before routing
source [file join [file dirname [info script]] odb_procs.tcl]
check_spares "clock tree and repair"
