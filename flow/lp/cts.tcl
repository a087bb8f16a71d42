# CLOCK TREE
# Revision A's tree, with the ties padded in this stage's legalizations too.
source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] .. cts.tcl]
