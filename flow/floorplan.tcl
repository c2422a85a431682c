source [file dirname [info script]]/pins.tcl

# CONSTRAINT CHECK
# Stop on an unconstrained endpoint, a register without a clock, a port
# without a delay or a loop, before any time goes into placement.
if {![check_setup -verbose]} {
  error "check_setup is not clean"
}
