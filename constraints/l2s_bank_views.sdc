# Bank partition, functional mode for timing views

set sdc_views 1
source [file join [file dirname [info script]] l2s_bank_func.sdc]
