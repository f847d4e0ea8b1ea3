# tclsh scripts/standalone_sdc.tcl SOURCE_SDC TIMER_SDC OUT_SDC CELL
lassign $argv source_sdc timer_sdc out_sdc cell

set exceptions {
    set_case_analysis set_disable_timing set_clock_groups set_false_path set_multicycle_path set_max_delay
    set_min_delay
}

# options that the timer adds or spells out, which say nothing about where a command came from
set added_options {-add_delay -reference_pin -pin_load -input_transition_rise -input_transition_fall}
set object_options {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through -clock}

# object queries answer with their patterns, marked, and every other command is recorded with its words; the
# helper that the source SDC sources has its two procs answered here
set reader [interp create]
$reader eval {
    set calls {}
    proc unknown {command args} {
        lappend ::calls [list $command {*}$args]
        return
    }
    proc query {words} {
        set patterns {}
        set skip 0
        foreach word $words {
            if {$skip} {
                set skip 0
            } elseif {$word in {-filter -of_objects -hsc}} {
                set skip 1
            } elseif {![string match -* $word]} {
                lappend patterns {*}$word
            }
        }
        lmap pattern $patterns {string cat \x01 $pattern}
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs} {
        proc $command {args} {query $args}
    }
    foreach command {all_inputs all_outputs all_clocks all_registers current_design} {
        proc $command {args} {string cat \x01*}
    }
    proc source {args} {}
    proc at_mean_arrival {clock} {list -clock $clock}
    proc mean_clock_arrival {args} {return 0.0}
}

# the names in a word, which may be a query's answer, a list of answers or a plain name
proc names {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return {}
    }
    if {$count > 1} {
        set found {}
        foreach element $word {
            lappend found {*}[names $element]
        }
        return $found
    }
    set element [lindex $word 0]
    if {[string index $element 0] eq "\x01"} {
        return [list [string range $element 1 end]]
    }
    if {$element ne $word} {
        return [names $element]
    }
    expr {[string is double -strict $word] ? {} : [list $word]}
}

# command, option names and the names in each object slot; an option takes the next word unless that is an option
proc signature {call} {
    set options {}
    set slots {}
    set words [lrange $call 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word ni $::added_options} {
                lappend options $word
            }
            set next [lindex $words $i+1]
            if {$i + 1 < [llength $words] && (![string match -* $next] || [string is double -strict $next])} {
                incr i
                if {$word in $::object_options} {
                    dict lappend slots $word {*}[names $next]
                }
            }
        } else {
            set found [names $word]
            if {[llength $found]} {
                dict lappend slots objects {*}$found
            }
        }
    }
    list [lindex $call 0] [lsort -unique $options] $slots
}

# bus names are literal in SDC, so only * and ? are wild
proc matches {pattern name} {
    string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $name
}

proc same_origin {written source} {
    lassign $written command options slots
    lassign $source source_command source_options source_slots
    if {$command ne $source_command || $options ne $source_options} {
        return 0
    }
    if {[lsort [dict keys $slots]] ne [lsort [dict keys $source_slots]]} {
        return 0
    }
    dict for {slot names} $slots {
        set shared 0
        foreach pattern [dict get $source_slots $slot] {
            foreach name $names {
                if {[matches $pattern $name]} {
                    set shared 1
                    break
                }
            }
            if {$shared} break
        }
        if {!$shared} {
            return 0
        }
    }
    return 1
}

# statements of a file with the comment lines right above them; comments that follow a command open a new group,
# and a blank line ends it
proc statements {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set comment {}
    set previous blank
    set statement ""
    foreach line $lines {
        if {$statement ne ""} {
            append statement \n $line
        } elseif {[string trim $line] eq ""} {
            set comment {}
            set previous blank
            lappend found [list text $line {}]
            continue
        } elseif {[string match #* [string trim $line]]} {
            if {$previous ne "comment"} {
                set comment {}
            }
            lappend comment $line
            set previous comment
            lappend found [list text $line {}]
            continue
        } else {
            set statement $line
        }
        if {[info complete $statement] && ![string match {*\\} $statement]} {
            lappend found [list command $statement $comment]
            set statement ""
            set previous command
        }
    }
    if {$statement ne ""} {
        error "$file ends inside a command"
    }
    return $found
}

proc calls_of {statement} {
    $::reader eval {set calls {}}
    $::reader eval $statement
    $::reader eval {set calls}
}

# source commands with their comments
set origins {}
foreach item [statements $source_sdc] {
    lassign $item kind text comment
    if {$kind ne "command"} continue
    foreach call [calls_of $text] {
        lappend origins [list [signature $call] $comment]
    }
}

# the timer's file with the comments that it drops put back, each above the commands that stem from its source
# commands; an exception without a written reason stops the hand-off
set written {}
set shown {}
lappend written "# port delays count from the clock arrival at their -reference_pin, the register nearest the mean"
lappend written "# arrival of its clock at every corner"
foreach item [statements $timer_sdc] {
    lassign $item kind text
    if {$kind eq "text"} {
        lappend written $text
        continue
    }
    set comments {}
    set exception 0
    foreach call [calls_of $text] {
        set signature [signature $call]
        if {[lindex $signature 0] in $exceptions} {
            set exception 1
        }
        foreach origin $origins {
            lassign $origin source_signature comment
            if {[llength $comment] && [same_origin $signature $source_signature] && $comment ni $comments} {
                lappend comments $comment
            }
        }
    }
    if {$exception && ![llength $comments]} {
        puts stderr "standalone_sdc: no written reason in $source_sdc for: $text"
        exit 1
    }
    if {[llength $comments] && $comments ne $shown} {
        lappend written ""
        foreach comment $comments {
            lappend written {*}$comment
        }
        set shown $comments
    }
    # the design is named as the hand-off cell, which may differ from the database's top
    if {[string match current_design* $text]} {
        set text "current_design $cell"
    }
    # a driving cell named with the library of the first corner would be missing at the others, so each session's
    # own library is left to supply it
    if {[string match set_driving_cell* $text]} {
        regsub { -library (\{[^{}]*\}|\S+)} $text {} text
    }
    lappend written $text
}

while {[lindex $written end] eq ""} {
    set written [lrange $written 0 end-1]
}
set channel [open $out_sdc w]
puts $channel [join $written \n]
close $channel
