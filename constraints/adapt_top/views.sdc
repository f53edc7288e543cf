# Top level for its timing views: functional mode without input drivers,
# because the view would otherwise count the driver into every arc.
set mode func
set drivers 0
source [file join [file dirname [info script]] top.sdc]
