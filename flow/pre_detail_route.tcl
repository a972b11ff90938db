source [file dirname [info script]]/decap.tcl
place_decap
