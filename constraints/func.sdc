# Harare-LPM functional mode

set core_period 869.5
set scan_enable 0
set request_budget 390
set result_budget 350
source [file join [file dirname [file normalize [info script]]] harare_lpm.sdc]
