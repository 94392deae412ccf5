# Revision B of the top

# Exponent floor at the packer
# A block of need 0 is masked whole, so every round_mask bit takes its old next value ANDed with a nonzero
# need. The need registers are read from their QN.
eco_change exponent_floor
set need u_pack.rate_need
eco_gate nand2x1 need_low [list A reg:$need\[0\]/QN B reg:$need\[1\]/QN Y new:need_low]
eco_gate nand2x1 need_middle [list A reg:$need\[2\]/QN B reg:$need\[3\]/QN Y new:need_middle]
eco_gate nor2x1 need_low_zero [list A new:need_low B new:need_middle Y new:need_low_zero]
eco_gate nand2x1 need_nonzero [list A new:need_low_zero B reg:$need\[4\]/QN Y new:need_nonzero]

# The masking gates sit on the mask registers' D paths, which are among the packer's longest, so each gate
# takes the nearest free AO22 to its register and to the driver of its D, and the registers take theirs in
# order of setup slack on revision A's extraction, the least first. The x1 NAND cannot drive all sixteen
# gates within the slew limit, so two buffers carry its output, each to the eight registers nearest along
# the registers' longer spread.
read_spef [file rootname $::env(ECO_START)].spef
set mask_places {}
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [eco_find_inst reg u_pack.round_mask\[$bit\]]
    set pin [get_pins -quiet [list "[$inst getName]/D"]]
    if {[llength $pin] != 1} {
        error "eco: the timer finds no D pin of [$inst getName]"
    }
    lappend mask_places [list $bit {*}[inst_center $inst] [get_property $pin slack_max]]
}
set spread {}
foreach axis {1 2} {
    set values [lsort -integer [lmap place $mask_places {lindex $place $axis}]]
    lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
}
set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 1 : 2}]
set mask_order [lmap place [lsort -integer -index $axis $mask_places] {lindex $place 0}]
foreach half {0 1} {
    set bits [lrange $mask_order [expr {8 * $half}] [expr {8 * $half + 7}]]
    foreach bit $bits {
        dict set mask_half $bit $half
    }
    eco_gate bufx2 need_carry_$half [list A new:need_nonzero Y new:need_nonzero_$half] \
        [lmap bit $bits {string cat "reg:u_pack.round_mask\[$bit\]/D"}]
}
foreach place [lsort -real -index 3 $mask_places] {
    lassign $place bit x y slack
    set mask u_pack.round_mask\[$bit\]
    set driver [[[eco_find_iterm reg:$mask/D] getNet] getFirstOutput]
    set near [list reg:$mask/D]
    if {$driver ne "NULL"} {
        lappend near "cell:[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    puts "eco: mask_$bit has $slack ps of setup slack"
    eco_gate ao22x1 mask_$bit [list A1 reg:$mask/D A2 new:need_nonzero_[dict get $mask_half $bit] Y new:mask_$bit] \
        $near
    eco_move reg:$mask/D new:mask_$bit
}

# Starve flag
# The flag's logic is kept beside the status registers. The partitions' mid-tile starve outputs are joined
# beside their port bands, which meet in the middle of the column, and the joined net and the read port's
# buffer are each carried to the status logic by two buffers, which keeps the slew of the x1 gates within
# the limit.
eco_change starve_flag
set status u_ctrl.u_status
set start_request_sync reg:u_ctrl.u_start_sync.stage2\[0\]/QN
set synced_sync reg:$status.u_acknowledge_sync.stage2\[1\]/QN
set port_buffer [eco_port_buffer apb_prdata\[8\]]

# Bring the partitions' pins onto nets
# Revision A leaves the pins unloaded, so the router may have left them off any net.
foreach index {0 1 2 3} {
    set iterm [eco_find_iterm cell:u_part$index/sts_starve_tile]
    if {[$iterm getNet] eq "NULL"} {
        eco_connect $iterm [lindex [eco_resolve new:starve_tile_$index] 0]
    }
}

# Join the four partitions' outputs
eco_gate nor2x1 tile_south [list A cell:u_part0/sts_starve_tile B cell:u_part1/sts_starve_tile Y new:tile_south]
eco_gate nor2x1 tile_north [list A cell:u_part2/sts_starve_tile B cell:u_part3/sts_starve_tile Y new:tile_north]
eco_gate nand2x1 tile_any [list A new:tile_south B new:tile_north Y new:tile_any]
eco_gate bufx2 tile_near [list A new:tile_any Y new:tile_near] [list new:tile_any new:tile_any $start_request_sync]
eco_gate bufx2 tile_far [list A new:tile_near Y new:tile_far] [list new:tile_near $start_request_sync]

# Set the flag on a starve in the middle of a tile
# starved clears on the clk reset, while the pclk side is not synced and on the synchronized start request.
eco_gate nor2x1 reset_synced [list A reg:u_rst_sync.stage2/QN B $synced_sync Y new:reset_synced]
eco_gate nand2x1 starve_clear [list A new:reset_synced B $start_request_sync Y new:starve_clear]
eco_gate invx2 starved_copy [list A new:starved_n Y new:starved] [list $start_request_sync]
eco_gate nor2x1 starve_quiet [list A new:starved B new:tile_far Y new:starve_quiet]
eco_gate nor2x1 starved_next [list A new:starve_clear B new:starve_quiet Y new:starved_next]
eco_gate flop_clk $status.starved [list D new:starved_next QN new:starved_n]

# Synchronize it to pclk
# Each stage holds the RTL's polarity, so each takes an inverter on the QN ahead of it.
eco_gate flop_pclk $status.u_starved_sync.stage1 [list D new:starved QN new:starved_sync1_n]
eco_gate invx2 starved_sync1_copy [list A new:starved_sync1_n Y new:starved_sync1]
eco_gate flop_pclk $status.u_starved_sync.stage2 [list D new:starved_sync1 QN new:starved_sync_n]

# Merge STATUS.STARVED after the read register
# The bit is read from the registered index and PSLVERR of the access, while synced and with no start in
# flight, and ORed into the port's bit 8 ahead of its buffer.
eco_gate nor2x1 read_synced [list A new:starved_sync_n B reg:$status.synced/QN Y new:read_synced]
eco_gate nand2x1 index_middle [list A reg:u_ctrl.write_index\[1\]/QN B reg:u_ctrl.write_index\[2\]/QN \
    Y new:index_middle]
eco_gate nand2x1 index_high [list A reg:u_ctrl.write_index\[3\]/QN B reg:u_ctrl.write_index\[4\]/QN \
    Y new:index_high]
eco_gate nand2x1 start_busy [list A reg:u_ctrl.start_request/QN B reg:u_ctrl.u_start_ack_sync.stage2/QN \
    Y new:start_busy]
eco_gate nor2x1 index_upper_zero [list A new:index_middle B new:index_high Y new:index_upper_zero]
eco_gate nor2x1 idle_index [list A new:start_busy B reg:u_ctrl.write_index\[0\]/QN Y new:idle_index]
eco_gate nand2x1 read_clear [list A reg:u_ctrl.apb_pslverr/QN B new:read_synced Y new:read_clear]
eco_gate nand2x1 read_other [list A new:index_upper_zero B new:idle_index Y new:read_other]
eco_gate nor2x1 starved_read [list A new:read_clear B new:read_other Y new:starved_read]
eco_gate bufx2 read_near [list A new:starved_read Y new:read_near]
eco_gate bufx2 read_far [list A new:read_near Y new:read_far] [list new:read_near $port_buffer]
eco_gate ao22x1 read_merge [list A1 $port_buffer A2 $port_buffer B1 new:read_far B2 new:read_far Y new:prdata_8] \
    [list $port_buffer]
eco_move $port_buffer new:prdata_8
