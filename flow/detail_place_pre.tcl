# Before legalization

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] displacement.tcl]
mark_locations
