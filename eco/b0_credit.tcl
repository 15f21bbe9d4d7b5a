# CREDIT BUFFER
# Write data reads the DAT credit count through this buffer alone. Its input moves from the
# net for one or more credits to the net for two or more.
set credit_buffer [find_inst *u_write_credit_eco*u_buffer]
set credit_input [lindex [lmap iterm [$credit_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set credit_one [$credit_input getNet]
lassign [fanin $credit_one] credit_nets credit_registers
set count_flops [lsort [dict keys $credit_registers]]
set low_flops [lmap name $count_flops {expr {[string match {*\[0\]} [plain $name]] ? $name : [continue]}}]
if {[llength $count_flops] != 4 || [llength $low_flops] != 1} {
    error "[$credit_one getName] reads $count_flops, expected four count flops with one bit 0"
}

# TWO OR MORE CREDITS
# Global placement removed the buffer that named dat_credit_two, so the net is found as the one
# behind the present input that reads count bits 3 to 1 alone, through an OR gate.
set upper_flops [lsearch -all -inline -exact -not $count_flops [lindex $low_flops 0]]
set credit_two ""
dict for {name net} $credit_nets {
    lassign [fanin $net] - registers
    set credit_driver [driver $net]
    if {[lsort [dict keys $registers]] eq $upper_flops && $credit_driver ne ""} {
        if {[string match OR* [[[$credit_driver getInst] getMaster] getName]]} {
            set credit_two $net
            break
        }
    }
}
if {$credit_two eq ""} {
    error "no OR of count bits 3 to 1 behind [$credit_one getName]"
}
puts "B0: two-credit net [$credit_two getName], driven by [[$credit_driver getInst] getName] ([[[$credit_driver getInst] getMaster] getName]) from $upper_flops"

# REWIRE
# The two-credit net's driver lay 27.7 um from the buffer in run r18. Wired straight to the buffer,
# that wire loaded the OR gate, whose other load leads to the credit count, and took the count's
# bit 3 to -3.3 ps of setup at SS on the first routed B0. Two spare inverters carry the net instead:
# one beside the driver, which then sees one more input only, and one beside the buffer.
set near_driver [nearest_spare credit_near_driver inverter [location [$credit_driver getInst]]]
set near_buffer [nearest_spare credit_near_buffer inverter [location $credit_buffer]]
set credit_two_n [new_net b0_credit_two_n]
set credit_two_carried [new_net b0_credit_two]
reconnect $near_driver A $credit_two
reconnect $near_driver Y $credit_two_n
reconnect $near_buffer A $credit_two_n
reconnect $near_buffer Y $credit_two_carried
reconnect $credit_buffer [[$credit_input getMTerm] getName] $credit_two_carried
lappend eco_pins [$credit_buffer getName]/[[$credit_input getMTerm] getName]

lassign [location [$credit_driver getInst]] driver_x driver_y
lassign [location $credit_buffer] buffer_x buffer_y
puts [format "B0: %s moved from %s to %s through %s and %s, %.1f um from the net's driver" \
    [$credit_buffer getName] [$credit_one getName] [$credit_two getName] [$near_driver getName] [$near_buffer getName] \
    [expr {hypot($driver_x - $buffer_x, $driver_y - $buffer_y)}]]
