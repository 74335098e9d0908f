# Clock arrival in the partition alone

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/sinks.tcl
