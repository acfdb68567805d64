# margilan-sxe functional mode, 1.5 GHz grade

# Read the functional constraints at the grade's core period. Every other figure is that of the 1.4 GHz grade, since
# the port budgets are the neighbours' own delays.
set core_period 666
source [file join [file dirname [file normalize [info script]]] margilan_sxe_func.sdc]
unset core_period
