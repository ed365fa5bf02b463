# The revision byte of the ID register, mapped by hand onto release 2.0's
# spare cells. Sourced by the ECO's layout scripts; revision_connections
# gives every pin that the change connects, for a revision value.
#
# Select: true for an answered global read of word 0 (address 0x0000), and
# false for a window read, a refused read and a write. It is built from four
# nets of release 2.0's read path:
#   _09275_  not req_addr[2]           _09249_  req_addr[3]
#   _09277_  not (req_addr[4] or [5])  _21586_  the answered, accepted global
#                                               read (the global-data select
#                                               of every read-data bit)
# Bit 0 takes select ? tie : old value; bits 7:1 take old value or (select
# and tie). Each tie is the low net of the gate's spare group (0) or
# eco2_high, a spare inverter on spare_1_low (1). Each bit's gate stands on a
# net of the read-data register's cone that carries the whole old value of
# the bit whenever the select is true; the comments give which.
#
# Bits 2 and 6 have no such net on M1 to M3 alone: every net that carries
# their old value under the select runs on M4 as well, and routing it again
# would change the M4 mask. Their gates therefore stand on a net that is cut
# (eco/cuts.tsv): the old wire keeps its M4 part and stays on its driver as a
# dead end, its last M1 to M3 pieces before the moved pins are taken away,
# and the moved pins are reached by new wiring on M2 and M3.

set revision(base) 0x21
set revision(high) eco2_high

# select and the tie-high inverter, group 1
set revision(select) {
    {spare_1_6_NAND2x1 A _09275_}
    {spare_1_6_NAND2x1 B _09277_}
    {spare_1_6_NAND2x1 Y eco2_word_x}
    {spare_1_8_NOR2x1 A eco2_word_x}
    {spare_1_8_NOR2x1 B _09249_}
    {spare_1_8_NOR2x1 Y eco2_word0}
    {spare_1_7_NAND2x1 A eco2_word0}
    {spare_1_7_NAND2x1 B _21586_}
    {spare_1_7_NAND2x1 Y eco2_id_n}
    {spare_1_1_INVx1 A eco2_id_n}
    {spare_1_1_INVx1 Y eco2_id}
    {spare_1_2_INVx1 Y eco2_high}
}

# Each bit: its gates, the tie pin and its group's low net, and the load pins
# moved from the old net to the bit's new one.
set revision(bits) {
    0 {
        gates {
            {spare_1_15_AO22x1 A1 eco2_id}
            {spare_1_15_AO22x1 B1 eco2_id_n}
            {spare_1_15_AO22x1 B2 _21537_}
            {spare_1_15_AO22x1 Y eco2_rev0}
        }
        tie {spare_1_15_AO22x1 A2 spare_1_low}
        moved {{_43931_ B eco2_rev0}}
        where {the AND3 of rsp_rdata[0]'s global data, whose other inputs are 1 under the select}
    }
    1 {
        gates {
            {spare_1_10_AOI21x1 A1 eco2_id}
            {spare_1_10_AOI21x1 B _21573_}
            {spare_1_10_AOI21x1 Y eco2_rev1_n}
            {spare_1_3_INVx2 A eco2_rev1_n}
            {spare_1_3_INVx2 Y eco2_rev1}
        }
        tie {spare_1_10_AOI21x1 A2 spare_1_low}
        moved {{u_csr.rsp_rdata\[1\]$_DFF_P_ D eco2_rev1}}
        where {the D net of rsp_rdata[1]}
    }
    2 {
        gates {
            {spare_7_10_AOI21x1 A1 eco2_id}
            {spare_7_10_AOI21x1 B _21583_}
            {spare_7_10_AOI21x1 Y eco2_rev2_n}
            {spare_7_1_INVx1 A eco2_rev2_n}
            {spare_7_1_INVx1 Y eco2_rev2}
        }
        tie {spare_7_10_AOI21x1 A2 spare_7_low}
        moved {{u_csr.rsp_rdata\[2\]$_DFF_P_ D eco2_rev2}}
        where {the D net of rsp_rdata[2], cut before the register}
    }
    3 {
        gates {
            {spare_6_15_AO22x1 A1 eco2_id}
            {spare_6_15_AO22x1 B1 _21591_}
            {spare_6_15_AO22x1 B2 _21591_}
            {spare_6_15_AO22x1 Y eco2_rev3}
        }
        tie {spare_6_15_AO22x1 A2 spare_6_low}
        moved {{_43976_ B eco2_rev3}}
        where {the global-data input of rsp_rdata[3]'s last gate}
    }
    4 {
        gates {
            {spare_6_10_AOI21x1 A1 eco2_id}
            {spare_6_10_AOI21x1 B _21599_}
            {spare_6_10_AOI21x1 Y eco2_rev4_n}
            {spare_6_1_INVx1 A eco2_rev4_n}
            {spare_6_1_INVx1 Y eco2_rev4}
        }
        tie {spare_6_10_AOI21x1 A2 spare_6_low}
        moved {{_43985_ A2 eco2_rev4} {_43985_ A3 eco2_rev4}}
        where {the global-data inputs of rsp_rdata[4]'s last gate}
    }
    5 {
        gates {
            {spare_1_11_AOI22x1 A1 eco2_id}
            {spare_1_11_AOI22x1 B1 _21606_}
            {spare_1_11_AOI22x1 B2 _21606_}
            {spare_1_11_AOI22x1 Y eco2_rev5_n}
            {spare_1_9_NOR2x1 A eco2_rev5_n}
            {spare_1_9_NOR2x1 B eco2_rev5_n}
            {spare_1_9_NOR2x1 Y eco2_rev5}
        }
        tie {spare_1_11_AOI22x1 A2 spare_1_low}
        moved {{_43993_ B eco2_rev5}}
        where {one input of the OR3 of rsp_rdata[5]'s global data, whose other inputs are 0 under the select}
    }
    6 {
        gates {
            {spare_7_15_AO22x1 A1 eco2_id}
            {spare_7_15_AO22x1 B1 _21616_}
            {spare_7_15_AO22x1 B2 _21616_}
            {spare_7_15_AO22x1 Y eco2_rev6}
        }
        tie {spare_7_15_AO22x1 A2 spare_7_low}
        moved {{_44002_ A2 eco2_rev6} {_44002_ A3 eco2_rev6}}
        where {the global-data inputs of rsp_rdata[6]'s last gate, cut before that gate}
    }
    7 {
        gates {
            {spare_6_11_AOI22x1 A1 eco2_id}
            {spare_6_11_AOI22x1 B1 _21626_}
            {spare_6_11_AOI22x1 B2 _21626_}
            {spare_6_11_AOI22x1 Y eco2_rev7_n}
            {spare_6_2_INVx1 A eco2_rev7_n}
            {spare_6_2_INVx1 Y eco2_rev7}
        }
        tie {spare_6_11_AOI22x1 A2 spare_6_low}
        moved {{_44010_ B eco2_rev7}}
        where {the global-data input of rsp_rdata[7]'s last gate}
    }
}

# Every pin that the change connects for a revision value, as {inst pin net}.
# A bit that the byte sets at 1 ties to eco2_high; at 0, to its group's low
# net.
proc revision_connections {value} {
    global revision
    if {$value < 0 || $value > 255} {
        error "revision $value is not a byte"
    }
    set connections $revision(select)
    dict for {bit entry} $revision(bits) {
        set connections [concat $connections [dict get $entry gates]]
        lassign [dict get $entry tie] inst pin low
        lappend connections [list $inst $pin [expr {($value >> $bit) & 1 ? $revision(high) : $low}]]
        set connections [concat $connections [dict get $entry moved]]
    }
    return $connections
}

# Connects them in the block and returns the names of every net whose pins
# changed, the new nets among them.
proc apply_revision {block value} {
    set changed {}
    foreach connection [revision_connections $value] {
        lassign $connection inst_name pin net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "the change names a cell $inst_name that the layout lacks"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$inst_name has no pin $pin"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco2_* $net_name]} {
                error "the change names a net $net_name that the layout lacks"
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq $net_name} continue
        if {$old ne "NULL"} {
            lappend changed [$old getName]
            $iterm disconnect
        }
        $iterm connect $net
        lappend changed $net_name
    }
    lsort -unique $changed
}
