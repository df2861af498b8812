# after the power grid: the supply pads' straps, then the spare cell groups
source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
