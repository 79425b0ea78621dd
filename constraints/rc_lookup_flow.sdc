set ::sdc_mode flow
source [file join [file dirname [info script]] rc_lookup.sdc]
