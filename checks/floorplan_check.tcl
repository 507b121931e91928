set design $::env(CHECK_DESIGN)
set def_file $::env(CHECK_DEF)
# the bank's settings, and those of another product over them
set settings_files $::env(CHECK_SETTINGS)

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FAIL: $text"
}
proc note {text} {
    puts "ok: $text"
}

# targets of the specification
set targets [dict create \
    rob_bank [dict create utilization 0.56 sram_count 7 pin_edge east pin_layer M4 \
                  top_layer M6 chain_count 16 chain_limit 400] \
    rob_bank_compact [dict create utilization 0.645 sram_count 7 pin_edge east pin_layer M4 \
                  top_layer M6 chain_count 16 chain_limit 400] \
    rob_bank_deep [dict create utilization 0.56 sram_count 11 pin_edge east pin_layer M4 \
                  top_layer M6 chain_count 20 chain_limit 400]]
if {![dict exists $targets $design]} {
    error "no floorplan targets for $design"
}
set target [dict get $targets $design]

# flow settings
set settings [interp create -safe]
foreach settings_file $settings_files {
    $settings invokehidden source $settings_file
}
proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        finding "setting $name is missing"
        return ""
    }
    $::settings eval [list set $name]
}

# layout
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
    $::block dbuToMicrons $value
}

# settings against the targets
if {[setting core_utilization] != [dict get $target utilization]} {
    finding "core utilization is set to [setting core_utilization], the specification fixes [dict get $target utilization]"
}
if {[setting top_layer] ne [dict get $target top_layer]} {
    finding "top routing layer is set to [setting top_layer], the specification allows [dict get $target top_layer]"
}
if {[lindex [split [setting signal_layers] -] end] ne [dict get $target top_layer]
    || [lindex [split [setting clock_layers] -] end] ne [dict get $target top_layer]} {
    finding "routing layers [setting signal_layers] and [setting clock_layers] do not end at [dict get $target top_layer]"
}
if {[setting scan_chain_limit] > [dict get $target chain_limit]} {
    finding "scan chains may hold [setting scan_chain_limit] flops, the specification allows [dict get $target chain_limit]"
}
if {[setting pin_layer] ne [dict get $target pin_layer] || [setting pin_edge] ne [dict get $target pin_edge]} {
    finding "pins are set to [setting pin_layer] on the [setting pin_edge] edge"
}

# utilization
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A DEF holds no core, and its rows stop at the SRAMs, so the core is taken as the box around the
# rows and the SRAMs.
set boxes [lmap row [$block getRows] { $row getBBox }]
lappend boxes {*}[lmap inst $macros { $inst getBBox }]
set core [odb::Rect]
$core init [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set planned [expr {([setting first_synthesis_cell_area] + $macro_area) / $core_area}]
if {abs($planned - [dict get $target utilization]) > 0.01} {
    finding [format "core of %.1f um2 puts the first synthesis at %.1f%%, not %.0f%%" \
                 $core_area [expr {100 * $planned}] [expr {100 * [dict get $target utilization]}]]
} else {
    note [format "core %.1f um2, first synthesis at %.1f%%" $core_area [expr {100 * $planned}]]
}
note [format "placed utilization %.1f%% (cells, taps and macros over the core)" \
          [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# macros
if {[llength $macros] != [dict get $target sram_count]} {
    finding "[llength $macros] macros, the floorplan holds [dict get $target sram_count]"
}
set pin_side [dict create]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding "macro $name is not fixed"
    }
    # the SRAM pins are on the west edge of the LEF, so R0 faces west and MY faces east
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        finding "macro $name stands $orient, not upright"
        continue
    }
    dict set pin_side $name [expr {$orient eq "R0" ? "west" : "east"}]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            finding "macro $name overlaps [$other getName]"
        }
    }
}
proc role {name} {
    regexp {(window|context|path)[^0-9.]*([0-9]?)} $name -> kind index
    return $kind$index
}
set wanted {context east window0 east window1 east window2 west window3 west path0 east path1 east}
if {$design in {rob_bank rob_bank_compact}} {
    set by_role [dict create]
    foreach inst $macros {
        dict set by_role [role [$inst getName]] $inst
    }
    foreach {role side} $wanted {
        if {![dict exists $by_role $role]} {
            finding "no SRAM in the role $role"
            continue
        }
        set inst [dict get $by_role $role]
        if {[dict get $pin_side [$inst getName]] ne $side} {
            finding "SRAM $role ([$inst getName]) faces [dict get $pin_side [$inst getName]], the floorplan has it face $side"
        }
    }
    if {[dict size $by_role] == 7} {
        set west [lmap role {context window0 window1} { [[dict get $by_role $role] getBBox] xMax }]
        set middle [lmap role {window2 window3} { [[dict get $by_role $role] getBBox] xMin }]
        if {[tcl::mathfunc::max {*}$west] >= [tcl::mathfunc::min {*}$middle]} {
            finding "window SRAMs 2 and 3 do not face window SRAMs 0 and 1 across the datapath"
        }
        foreach window {window2 window3} path {path0 path1} {
            set wbox [[dict get $by_role $window] getBBox]
            set pbox [[dict get $by_role $path] getBBox]
            if {[$pbox xMin] < [$wbox xMax] || [$pbox xMin] - [$wbox xMax] > [$block micronsToDbu 0.3]
                || [$wbox yMin] != [$pbox yMin]} {
                finding "$path does not stand back to back with $window"
            }
        }
    }
}

# keep-outs
set halo_x [$block micronsToDbu [setting sram_pin_keepout]]
set halo_y [$block micronsToDbu [setting sram_halo]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_x && [$mbox xMin] - $halo_x < [$box xMax]
            && [$box yMin] < [$mbox yMax] + $halo_y && [$mbox yMin] - $halo_y < [$box yMax]} {
            finding "cell [$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# pins
set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge ""
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {[$box yMin] == [$die yMin]} { set edge south }
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set on_track [expr {($centre - [$block micronsToDbu 0.012]) % [$block micronsToDbu 0.048] == 0}]
            if {$layer ne [dict get $target pin_layer] || $edge ne [dict get $target pin_edge] || !$on_track} {
                if {[incr pin_faults] <= 10} {
                    finding "pin [$bterm getName] is on $layer at the [expr {$edge eq "" ? "inside" : $edge}] edge[expr {$on_track ? "" : ", off the M4 tracks"}]"
                }
            }
        }
    }
}
if {$pin_faults > 10} {
    finding "[expr {$pin_faults - 10}] more pins are misplaced"
}

# wires above the top layer
set top_level [[[$block getTech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                finding "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                finding "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}

# scan chains
proc is_flop {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}
# the SI pins and output ports that a net reaches through buffers and inverters, as {pins ports}
proc chain_ends {net} {
    set pins {}
    set ports {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend pins $iterm
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lassign [chain_ends $out] more_pins more_ports
                lappend pins {*}$more_pins
                lappend ports {*}$more_ports
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports $bterm
        }
    }
    return [list $pins $ports]
}
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return unclocked }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return [clock_root [$inst findITerm A]] }
        if {[string match ICG* $master]} { return [clock_root [$inst findITerm CLK]] }
        return [$inst getName]
    }
    return unclocked
}
set on_chain [dict create]
set chains 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend scan_inputs [list [$bterm getName] $bterm]
    }
}
foreach entry [lsort -dictionary -index 0 $scan_inputs] {
    lassign $entry port bterm
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    while {$net ne "NULL"} {
        lassign [chain_ends $net] pins ports
        if {[llength $pins] > 1} {
            finding "chain from $port forks at [$net getName]"
            break
        }
        if {[llength $pins] == 0} {
            if {[llength $ports] == 0} {
                finding "chain from $port ends on [$net getName] without a scan output"
            } elseif {$length > 0} {
                incr chains
                set limit [expr {min([dict get $target chain_limit], [setting scan_chain_limit])}]
                set domains [lsort -unique $domains]
                if {$length > $limit} {
                    finding "chain $port holds $length flops, over $limit"
                }
                if {[llength $domains] > 1} {
                    finding "chain $port holds the clock domains $domains"
                }
                if {[string match [setting sync_first_stage] $last]} {
                    finding "chain $port ends on the synchronizer stage $last"
                }
                note "chain $port to [[lindex $ports 0] getName]: $length flops, clock $domains"
            }
            break
        }
        set inst [[lindex $pins 0] getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            finding "chain from $port loops at [$inst getName]"
            break
        }
        dict set on_chain [$inst getName] $port
        lappend domains [clock_root [$inst findITerm CLK]]
        set last [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
    }
}
set flops 0
set unchained 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flops
        if {![dict exists $on_chain [$inst getName]] && [incr unchained] <= 5} {
            finding "flop [$inst getName] ([[$inst getMaster] getName]) is on no scan chain"
        }
    }
}
if {$chains != [dict get $target chain_count]} {
    finding "$chains scan chains, the design has [dict get $target chain_count] scan ports"
}
note "$flops flops, [dict size $on_chain] on $chains chains"

if {[llength $findings]} {
    puts "FLOORPLAN CHECK FAILED: [llength $findings] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
