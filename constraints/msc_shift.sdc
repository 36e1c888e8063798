# Cunninghamia-MSC scan shift constraints

set ::msc_sdc_mode shift
source [file join [file dirname [file normalize [info script]]] msc_func.sdc]
