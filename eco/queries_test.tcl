# Respin net query test

source [file join [file dirname [info script]] queries.tcl]
read_db $::env(ECO_BASE)/6_final.odb
set failures 0

# Expect a query to stop with the given message
proc expect_stop {what message script} {
    global failures
    if {[catch {uplevel 1 $script} error]} {
        if {[string match *$message* $error]} {
            puts "PASS $what stops: $error"
            return
        }
        puts "FAIL $what stops for another reason: $error"
    } else {
        puts "FAIL $what does not stop"
    }
    incr failures
}

# Find the status field of both ports on the base as it is
foreach port {0 1} {
    set context u_port$port.u_context
    if {[catch {stage_field_net $context.status_resend $context.c3} field]} {
        puts "FAIL port $port: $field"
        incr failures
        continue
    }
    puts "PASS port $port: status field is net [$field getName]"
}

# Take the field off the term's gate, then give the gate two stage bits
set context u_port0.u_context
set field [stage_field_net $context.status_resend $context.c3]
set gate "NULL"
foreach iterm [[existing_net $context.status_resend] getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
set field_pin "NULL"
set other_pin "NULL"
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
        if {[$iterm getNet] eq $field} {
            set field_pin $iterm
        } else {
            set other_pin $iterm
        }
    }
}
if {$field_pin eq "NULL" || $other_pin eq "NULL"} {
    puts "FAIL the status gate [$gate getName] has no two inputs to doctor"
    exit 1
}
$field_pin disconnect
expect_stop "a gate that reads no stage bit" ECO-0006 {stage_field_net $context.status_resend $context.c3}
$field_pin connect $field
$other_pin disconnect
$other_pin connect [existing_net "$context.c3\[47\]"]
expect_stop "a gate that reads two stage bits" ECO-0006 {stage_field_net $context.status_resend $context.c3}

if {$failures} {
    puts "queries: $failures failures"
    exit 1
}
puts "queries: all cases pass"
