# margilan-sxe timing views

# functional constraints
# Read the functional mode without its driving cells. A timing model adds the driver's delay to every arc it writes,
# clock port included, so the top would see a hold margin that flat timing does not. The top sets its own drivers.
set functional [open [file join [file dirname [info script]] margilan_sxe_func.sdc]]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $functional] {}]
close $functional
eval $constraints
