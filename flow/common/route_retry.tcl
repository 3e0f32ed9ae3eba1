# Detailed route of an ECO, run again after a pin without access

# On a routed block the router can stop on a pin without an access point on a net
# that the ECO did not touch (DRT-1231). That net loses its wires and the route runs
# again, up to three times, each pass from the wiring of the pass before. Any other
# error, and a fourth DRT-1231, stops the stage. Returns the nets that lost their
# wires, one for each pass run again.
proc route_with_access_retries {route_command} {
    set block [ord::get_db_block]
    set nets {}
    while {[catch {tee -variable route_log $route_command} message]} {
        if {$message ne "DRT-1231" || [llength $nets] >= 3
            || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name term_name]} {
            error $message
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $inst_name, which is not in the database"
        }
        set net [[$inst findITerm $term_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets $net
        puts "ECO: $inst_name/$term_name has no access point; [$net getName] loses its wires and the route runs again"
    }
    return $nets
}
