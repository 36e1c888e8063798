# Cunninghamia-MSC implementation constraints

# Time the functional clocks and budgets with scan_mode and scan_en free, so
# that the flow repairs shift paths and the reset bypass along with the rest.
set ::msc_sdc_mode flow
source [file join [file dirname [file normalize [info script]]] msc_func.sdc]
