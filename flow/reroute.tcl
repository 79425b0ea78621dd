source flow/common.tcl

# The whole level routed again in a session of its own, on a database whose
# signal wires were removed and whose guides were kept (flow/route_again.tcl).
# The router's state after a stop (DRT-1231) is not carried over.
set_thread_count $::env(THREADS)
read_db $::env(ODB_IN)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route {*}$::env(ROUTE_ARGS)
write_db $::env(ODB_OUT)
