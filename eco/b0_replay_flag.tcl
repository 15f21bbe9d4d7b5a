# LOGIC
# The spare flop holds the flag inverted (QN is flag_n), which saves the inverters:
#   held   = NOR2 (flag_n, clear)                  flag kept unless cleared
#   next_n = NOR2 (set, held)
#   next   = NOR2 (reset, next_n)                  to D, reset active high
#   read_n = NAND2 (error_select, write_n)         ERROR read
#   data_n = INV (read_data)                       A0 read data bit 4
#   data   = OAI21 (flag_n, read_n, data_n)        read_data | flag & error_select & !write
#                                                  (flag_n through two inverters, for hold)
# A set in the cycle of a clearing write wins, as for the other ERROR bits.

# SET TERM
set flag_buffer [find_inst *u_replay_full_eco*u_buffer]
set flag_scope [string range [$flag_buffer getName] 0 [string first u_replay_full_eco [$flag_buffer getName]]-1]
set set_net [[lindex [lmap iterm [$flag_buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
if {$set_net eq "NULL"} {
    error "[$flag_buffer getName] drives no net"
}

# CLEAR TERM
# The kept clear term of bit 4 (write-data bit 4 and the ERROR write decode) has no load in A0.
set clear_net [find_net "${flag_scope}error_clear\[4\]"]
set clear_driver [driver $clear_net]
if {$clear_driver eq ""} {
    error "[$clear_net getName] has no driver"
}
lassign [fanin $clear_net] clear_nets clear_registers
set address_flops [lsort [lmap name [dict keys $clear_registers] {expr {[string match *access_addr* $name] ? $name : [continue]}}]]
set write_flops [lmap name [dict keys $clear_registers] {expr {[string match *access_write $name] ? $name : [continue]}}]
if {[llength $address_flops] != 8 || [llength $write_flops] != 1} {
    error "the clear term reads [llength $address_flops] address flops and [llength $write_flops] write flops"
}
set write_flop [dict get $clear_registers [lindex $write_flops 0]]
set write_n [[$write_flop findITerm QN] getNet]

# ERROR SELECT
# The ERROR address decode is the net in the clear term that reads all eight address bits and
# nothing else. It must come from an AND gate, which fixes its polarity.
set select_candidates {}
dict for {name net} $clear_nets {
    lassign [fanin $net] - registers
    if {[lsort [dict keys $registers]] eq $address_flops} {
        lappend select_candidates $net
    }
}
if {[llength $select_candidates] == 0} {
    error "no net in the clear term decodes the address alone"
}
set select_net ""
foreach net $select_candidates {
    set master [[[driver $net] getInst] getMaster]
    if {[string match AND* [$master getName]]} {
        set select_net $net
    }
}
if {$select_net eq ""} {
    error "the address decode nets [lmap net $select_candidates {$net getName}] have no AND driver"
}

# RESET
# The flop of the core reset that the other ERROR bits use. Its D is tied high, so its QN is
# the reset, active high.
set error_flop [find_inst "${flag_scope}error_flags\\\[0\\\]"]
set reset_flops {}
lassign [fanin [[$error_flop findITerm D] getNet]] - error_registers
dict for {name inst} $error_registers {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        lappend reset_flops $inst
    }
}
if {[llength $reset_flops] != 1} {
    error "[llength $reset_flops] reset flops feed [$error_flop getName]"
}
set reset_flop [lindex $reset_flops 0]
set reset_tie [driver [[$reset_flop findITerm D] getNet]]
if {$reset_tie eq "" || ![string match TIEHI* [[[$reset_tie getInst] getMaster] getName]]} {
    error "D of [$reset_flop getName] is not tied high"
}
set reset_net [[$reset_flop findITerm QN] getNet]

# READ DATA
# The clk-domain read-data flop of bit 4 is the one flop that both counters' bit 4 reach.
set park_flop [find_inst "${flag_scope}park_count\\\[4\\\]"]
set snoop_flop [find_inst "${flag_scope}snoop_count\\\[4\\\]"]
set park_reach [fanout_registers [[$park_flop findITerm QN] getNet]]
set snoop_reach [fanout_registers [[$snoop_flop findITerm QN] getNet]]
set read_flops [lmap name [dict keys $park_reach] {expr {[dict exists $snoop_reach $name] ? [dict get $park_reach $name] : [continue]}}]
if {[llength $read_flops] != 1} {
    error "bit 4 of both counters reaches [llength $read_flops] flops ([lmap flop $read_flops {$flop getName}]), expected the read-data flop alone"
}
set read_flop [lindex $read_flops 0]
set read_data [[$read_flop findITerm D] getNet]

puts "B0: set [$set_net getName], clear [$clear_net getName], reset [$reset_net getName] from [$reset_flop getName]"
puts "B0: ERROR select [$select_net getName] from [[[driver $select_net] getInst] getName], write_n from [$write_flop getName], read data into [$read_flop getName]"

# FLAG FLOP
# Only a flop on an ungated leaf of clk is clocked in every cycle.
proc on_clk_leaf {inst} {
    lassign [clock_source [$inst findITerm CLK]] port gate
    return [expr {$port eq "clk" && $gate eq ""}]
}
set anchors [list $flag_buffer [$clear_driver getInst] $reset_flop [[driver $select_net] getInst] $write_flop [[driver $read_data] getInst] $read_flop]
set flag_flop [nearest_spare flag flop [centroid $anchors] on_clk_leaf]
set flag_n [new_net b0_replay_full_flag_n]
set held [new_net b0_replay_full_held]
set next_n [new_net b0_replay_full_next_n]
set next [new_net b0_replay_full_next]
set read_n [new_net b0_error_read_n]
set data_n [new_net b0_read_data_4_n]
set data [new_net b0_read_data_4]
reconnect $flag_flop QN $flag_n
reconnect $flag_flop D $next

# SET AND CLEAR
set gate [nearest_spare held nor2 [centroid [list $flag_flop [$clear_driver getInst]]]]
reconnect $gate A $flag_n
reconnect $gate B $clear_net
reconnect $gate Y $held
set held_gate $gate

set gate [nearest_spare next_n nor2 [centroid [list $flag_flop $held_gate $flag_buffer]]]
reconnect $gate A $set_net
reconnect $gate B $held
reconnect $gate Y $next_n
set next_gate $gate

set gate [nearest_spare next nor2 [centroid [list $flag_flop $next_gate $reset_flop]]]
reconnect $gate A $reset_net
reconnect $gate B $next_n
reconnect $gate Y $next

# READ MUX
set gate [nearest_spare read_n nand2 [centroid [list [[driver $select_net] getInst] $write_flop $read_flop]]]
reconnect $gate A $select_net
reconnect $gate B $write_n
reconnect $gate Y $read_n
set read_gate $gate

set gate [nearest_spare data_n inverter [centroid [list [[driver $read_data] getInst] $read_flop]]]
reconnect $gate A $read_data
reconnect $gate Y $data_n
set data_gate $gate

set gate [nearest_spare data oai21 [centroid [list $read_flop $flag_flop $read_gate $data_gate]]]

# The flag's read is the one short path of the change: from the flag flop through the OAI21 alone,
# the read-data flop missed hold at FF by 6.9 ps in the first sign-off of run r23's B0. Two spare
# inverters carry flag_n to the OAI21, one beside the flag flop and one beside the gate.
set near_flop [nearest_spare flag_read_near_flop inverter [location $flag_flop]]
set near_gate [nearest_spare flag_read_near_gate inverter [location $gate]]
set flag [new_net b0_replay_full_flag]
set flag_read_n [new_net b0_replay_full_flag_read_n]
reconnect $near_flop A $flag_n
reconnect $near_flop Y $flag
reconnect $near_gate A $flag
reconnect $near_gate Y $flag_read_n
reconnect $gate A1 $flag_read_n
reconnect $gate A2 $read_n
reconnect $gate B $data_n
reconnect $gate Y $data
reconnect $read_flop D $data
lappend eco_pins [$read_flop getName]/D

# SCAN
# The flop joins the link between two neighbouring flops of a clk chain that it lengthens least.
# It takes the first flop's QN and drives the first cell of the old link, so that the link's hold
# buffers stay in front of the second flop, whose clock they were sized for. SE follows the
# second flop's.
set best_cost Inf
dict for {chain entry} $start_chains {
    lassign $entry members
    if {[lindex [clock_source [[lindex $members 0] findITerm CLK]] 0] ne "clk"} {
        continue
    }
    lassign [location $flag_flop] x y
    foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
        lassign [location $first] first_x first_y
        lassign [location $second] second_x second_y
        set cost [expr {hypot($x - $first_x, $y - $first_y) + hypot($x - $second_x, $y - $second_y) - hypot($first_x - $second_x, $first_y - $second_y)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set flag_chain $chain
            set flag_predecessor $first
            set flag_successor $second
        }
    }
}
if {![info exists flag_chain]} {
    error "no clk scan chain to join"
}
set scan_link [[$flag_predecessor findITerm QN] getNet]
set link_load ""
foreach iterm [$scan_link getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {$inst eq $flag_successor && [[$iterm getMTerm] getName] eq "SI"} {
        set link_load $iterm
    } elseif {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        if {[lsearch -exact -index 1 [scan_successor [$output getNet]] $flag_successor] >= 0} {
            set link_load $iterm
        }
    }
}
if {$link_load eq ""} {
    error "no load of [$scan_link getName] leads to [$flag_successor getName]"
}
set scan_enable [[$flag_successor findITerm SE] getNet]
set source_net $scan_enable
while {[$source_net getBTerms] eq ""} {
    set source_driver [driver $source_net]
    if {$source_driver eq "" || ![string match BUF* [[[$source_driver getInst] getMaster] getName]]} {
        error "SE of [$flag_successor getName] is not buffered from scan_en"
    }
    set source_net [[[$source_driver getInst] findITerm A] getNet]
}
if {[[lindex [$source_net getBTerms] 0] getName] ne "scan_en"} {
    error "SE of [$flag_successor getName] comes from [[lindex [$source_net getBTerms] 0] getName]"
}
reconnect $flag_flop SI $scan_link
reconnect $flag_flop SE $scan_enable
reconnect [$link_load getInst] [[$link_load getMTerm] getName] $flag_n
lappend eco_pins [[$link_load getInst] getName]/[[$link_load getMTerm] getName]
puts [format "B0: %s joins chain %d between %s and %s, %.1f um more chain wire" \
    [$flag_flop getName] $flag_chain [$flag_predecessor getName] [$flag_successor getName] $best_cost]
