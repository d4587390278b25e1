# Global routing preparation

source [file join [file dirname [info script]] rules.tcl]

# Set the routing layers again, since the database keeps those of the floorplan
source [file join [file dirname [info script]] fastroute.tcl]
