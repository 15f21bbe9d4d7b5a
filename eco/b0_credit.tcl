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
reconnect $credit_buffer [[$credit_input getMTerm] getName] $credit_two
lappend eco_pins [$credit_buffer getName]/[[$credit_input getMTerm] getName]

lassign [location [$credit_driver getInst]] driver_x driver_y
lassign [location $credit_buffer] buffer_x buffer_y
puts [format "B0: %s moved from %s to %s, %.1f um from its new driver" \
    [$credit_buffer getName] [$credit_one getName] [$credit_two getName] [expr {hypot($driver_x - $buffer_x, $driver_y - $buffer_y)}]]
