# Settings of the 1.6 GHz grade that differ from the released ones. Read last by
# flow/settings.tcl and again by flow/backend_settings.tcl.
