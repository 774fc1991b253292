# Gannet-CFR release 2.1 settings

# The speed grade's settings, hooks and outline
source [file join [file dirname [file normalize [info script]]] ../fast/settings.tcl]
