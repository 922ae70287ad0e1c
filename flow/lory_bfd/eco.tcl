# Lory-BFD engineering changes on the routed database
#
# None so far. Each change goes here as database edits, followed by the
# incremental routing in flow/eco.tcl.
