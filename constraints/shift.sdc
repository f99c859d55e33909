# Harare-LPM scan shift mode

set core_period 10000
set scan_enable 1

# Request and result ports take 40% of the shift period, as every port but APB does
set request_budget 4000
set result_budget 4000
source [file join [file dirname [file normalize [info script]]] harare_lpm.sdc]
