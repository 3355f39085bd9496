source $::env(SPARE_PADDING_TCL)
source [file join [file dirname [info script]] placement_search.tcl]

# repair after global routing runs at the slow corner alone and cannot see
# hold at the fast one, so it removes no buffers and the tree step's hold
# buffers stay (the second build's repair here removed one, and that build
# then missed hold by 10.0 ps at SS and 4.3 ps at FF after routing)
set ::env(SKIP_BUFFER_REMOVAL) 1
