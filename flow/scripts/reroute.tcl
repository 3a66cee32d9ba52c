# Nets marked for the incremental global route, given as {name net}: each
# loses one pin and gets it back, which the router takes as a change
proc mark_for_reroute {touched} {
    dict for {name net} $touched {
        set iterms [$net getITerms]
        if {[llength $iterms]} {
            set iterm [lindex $iterms 0]
            $iterm disconnect
            $iterm connect $net
        }
    }
}
