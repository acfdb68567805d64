set core_period 666
source [file join [file dirname [file normalize [info script]]] r11_func.sdc]
unset core_period
