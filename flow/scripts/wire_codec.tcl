# Reading and writing a net's routed wire as a plain list of steps
#
# wire_steps returns the steps of a dbWire, in the order that the database stores them:
#   path LAYER TYPE RULE         a new path (RULE is the non-default rule's name, or -)
#   junction ID LAYER TYPE RULE  a branch from an earlier point ID
#   short ID LAYER TYPE RULE     a short path from an earlier point ID
#   vwire ID LAYER TYPE RULE     a virtual wire from an earlier point ID
#   point ID X Y                 a point, in database units
#   point_ext ID X Y EXT         a point with its own end extension
#   tech_via ID NAME             a technology via at the last point
#   via ID NAME                  a design via at the last point
#   rect DX1 DY1 DX2 DY2         a patch, relative to the last point
#   iterm INSTANCE PIN           the path ends on an instance pin
#   bterm NAME                   the path ends on a port
# IDs are the reading's own and serve only to join branches to their points.
# wire_write builds a new wire for a net from such a list, in another database too.
# wire_boxes returns the wire's shapes: {LAYER X1 Y1 X2 Y2} for a wire or a patch, and
# {tech_via NAME X Y} or {via NAME X Y} for a via at its origin.

proc wire_rule_name {decoder} {
    if {[$decoder peek] != $::odb::dbWireDecoder_RULE} {
        return -
    }
    $decoder next
    return [[[$decoder getRule] getNonDefaultRule] getName]
}

proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {1} {
        set op [$decoder next]
        switch -- $op \
            $::odb::dbWireDecoder_END_DECODE {
                break
            } $::odb::dbWireDecoder_PATH {
                set layer [[$decoder getLayer] getName]
                set type [$decoder getWireType]
                lappend steps [list path $layer $type [wire_rule_name $decoder]]
            } $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
                set kind [dict get [list $::odb::dbWireDecoder_JUNCTION junction $::odb::dbWireDecoder_SHORT short \
                                         $::odb::dbWireDecoder_VWIRE vwire] $op]
                set from [$decoder getJunctionValue]
                set layer [[$decoder getLayer] getName]
                set type [$decoder getWireType]
                lappend steps [list $kind $from $layer $type [wire_rule_name $decoder]]
            } $::odb::dbWireDecoder_POINT {
                lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } $::odb::dbWireDecoder_VIA {
                lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } $::odb::dbWireDecoder_RECT {
                # The decoder gives the deltas only through reference arguments: read them from the
                # wire's data, where the patch's opcode is followed by its four values
                set id [$decoder getJunctionId]
                lappend steps [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}]]
            } $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $::odb::dbWireDecoder_BTERM {
                lappend steps [list bterm [[$decoder getBTerm] getName]]
            } $::odb::dbWireDecoder_RULE {
                error "wire_steps: a rule outside a path on [[$wire getNet] getName]"
            } default {
                error "wire_steps: unknown step $op on [[$wire getNet] getName]"
            }
    }
    return $steps
}

proc wire_write {net steps} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    foreach step $steps {
        set args [lassign $step kind]
        switch -- $kind {
            path {
                lassign $args layer type rule
                set layer [$tech findLayer $layer]
                if {$rule eq "-"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type [wire_find_rule $block $rule $layer]
                }
            }
            junction - short - vwire {
                lassign $args from layer type rule
                set from [dict get $ids $from]
                set layer [$tech findLayer $layer]
                set rule_args [expr {$rule eq "-" ? {} : [list [wire_find_rule $block $rule $layer]]}]
                switch -- $kind {
                    junction { $encoder newPath $from $type {*}$rule_args }
                    short { $encoder newPathShort $from $layer $type {*}$rule_args }
                    vwire { $encoder newPathVirtualWire $from $layer $type {*}$rule_args }
                }
            }
            point {
                lassign $args id x y
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args id x y ext
                dict set ids $id [$encoder addPoint $x $y $ext]
            }
            tech_via {
                lassign $args id name
                set via [$tech findVia $name]
                if {$via eq "NULL"} { error "wire_write: no technology via $name" }
                dict set ids $id [$encoder addTechVia $via]
            }
            via {
                lassign $args id name
                set via [$block findVia $name]
                if {$via eq "NULL"} { error "wire_write: no design via $name in [$block getName]" }
                dict set ids $id [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args instance pin
                set inst [$block findInst $instance]
                if {$inst eq "NULL"} { error "wire_write: no instance $instance" }
                $encoder addITerm [$inst findITerm $pin]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                error "wire_write: unknown step $kind"
            }
        }
    }
    $encoder end
    return $wire
}

proc wire_find_rule {block rule layer} {
    set ndr [$block findNonDefaultRule $rule]
    if {$ndr eq "NULL"} {
        set ndr [[[$block getDataBase] getTech] findNonDefaultRule $rule]
    }
    if {$ndr eq "NULL"} { error "wire_write: no non-default rule $rule" }
    set layer_rule [$ndr getLayerRule $layer]
    if {$layer_rule eq "NULL"} { error "wire_write: rule $rule has no [$layer getName]" }
    return $layer_rule
}

proc wire_boxes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set first 1
    set last {}
    while {1} {
        set op [$decoder next]
        switch -- $op \
            $::odb::dbWireDecoder_END_DECODE {
                break
            } $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
              $::odb::dbWireDecoder_VWIRE {
                set first 1
                if {$op != $::odb::dbWireDecoder_PATH} {
                    set last {}
                }
            } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                set last [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$first} {
                    set first 0
                    continue
                }
                set shape [$wire getShape [$decoder getJunctionId]]
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
                set first 0
                set shape [$wire getShape [$decoder getJunctionId]]
                if {$op == $::odb::dbWireDecoder_TECH_VIA} {
                    lappend boxes [list tech_via [[$decoder getTechVia] getName] {*}[$shape getViaXY]]
                } else {
                    lappend boxes [list via [[$decoder getVia] getName] {*}[$shape getViaXY]]
                }
                set last [$shape getViaXY]
            } $::odb::dbWireDecoder_RECT {
                set id [$decoder getJunctionId]
                lassign [lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}] dx1 dy1 dx2 dy2
                if {![llength $last]} { error "wire_boxes: a patch with no point before it on [[$wire getNet] getName]" }
                lassign $last x y
                lappend boxes [list [[$decoder getLayer] getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                   [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
    }
    return $boxes
}
