proc bits {port first count} {
    set names {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend names "$port\[$i\]"
    }
    return $names
}

proc macro_edges {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

proc port_names {patterns} {
    return [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]]
}

proc pin_group {edge from to names} {
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names -group -order
}

set request_start [expr {$core_left + $control_width}]
set middle [expr {($core_bottom + $core_top) / 2}]

# SOUTH EDGE
pin_group bottom $request_start $request_end [concat \
    [port_names {axi_aw*}] [port_names {axi_ar*}] [port_names {axi_b*}]]
pin_group bottom $request_end $columns_start [concat \
    [port_names {axi_wvalid axi_wready axi_wlast}] [port_names {axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast}]]

# Each 64-bit slice sits over its merger column, byte by byte: write data, strobe, read data.
foreach k {0 1 2 3} {
    lassign [macro_edges [dict get $merger_columns $k]] west_edge -
    lassign [macro_edges [dict get $merger_columns [expr {$k + 4}]]] - east_edge
    set channel_middle [expr {($west_edge + $east_edge) / 2}]
    foreach j [list $k [expr {$k + 4}]] from [list $west_edge $channel_middle] to [list $channel_middle $east_edge] {
        set names {}
        for {set b 0} {$b < 8} {incr b} {
            set byte [expr {8 * $j + $b}]
            lappend names {*}[bits axi_wdata [expr {8 * $byte}] 8] "axi_wstrb\[$byte\]" {*}[bits axi_rdata [expr {8 * $byte}] 8]
        }
        pin_group bottom $from $to $names
    }
}

# NORTH EDGE
pin_group top $request_start $request_end [concat \
    [port_names {mesh_req_tx_*}] [port_names {mesh_snp_rx_*}] [port_names {mesh_rsp_tx_*}] [port_names {mesh_rsp_rx_*}]]
pin_group top $request_end $columns_start [concat \
    [port_names {mesh_dat_tx_valid mesh_dat_tx_opcode* mesh_dat_tx_txnid* mesh_dat_tx_dataid mesh_dat_tx_state* mesh_dat_tx_crd}] \
    [port_names {mesh_dat_rx_valid mesh_dat_rx_opcode* mesh_dat_rx_txnid* mesh_dat_rx_dataid mesh_dat_rx_state* mesh_dat_rx_crd}]]

# Flit slice k carries line bytes 8k to 8k+7 or 8k+32 to 8k+39, so it sits over columns k and k+4.
foreach k {0 1 2 3} {
    lassign [macro_edges [dict get $write_columns $k]] west_edge -
    lassign [macro_edges [dict get $write_columns [expr {$k + 4}]]] - east_edge
    set names {}
    for {set b 0} {$b < 8} {incr b} {
        set byte [expr {8 * $k + $b}]
        lappend names {*}[bits mesh_dat_tx_data [expr {8 * $byte}] 8] "mesh_dat_tx_be\[$byte\]" \
            {*}[bits mesh_dat_rx_data [expr {8 * $byte}] 8]
    }
    pin_group top $west_edge $east_edge $names
}

# WEST EDGE
pin_group left [expr {$middle - 0.5}] [expr {$middle + 0.5}] [port_names clk]
pin_group left [expr {$middle + 1}] [expr {$middle + 6}] [port_names {rst_n reg_clk reg_rst_n}]
pin_group left [expr {$middle + 8}] $core_top [concat \
    [port_names {reg_req reg_write reg_addr*}] [port_names {reg_wdata*}] [port_names {reg_ack reg_error reg_rdata*}]]
pin_group left $core_bottom [expr {$middle - 2}] [concat \
    [port_names scan_en] [port_names {scan_in*}] [port_names {scan_out*}]]

place_pins -hor_layers M4 -ver_layers M5
