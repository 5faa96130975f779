# Engine, timing views

# Read the functional constraints without port drivers
set ::timing_views 1
source [file join [file dirname [info script]] engine_func.sdc]
unset ::timing_views
