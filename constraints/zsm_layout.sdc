# The layout flow times the scan paths at the functional clocks, with scan_en
# and test_mode free, so that its hold repair covers the chains too.
set ::env(ZSM_MODE) layout
source [file join [file dirname [info script]] zsm.sdc]
