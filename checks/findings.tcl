set findings 0

proc finding {text} {
    incr ::findings
    puts "FAIL: $text"
}

proc result {text} {
    if {$::findings} {
        puts "CHECK FAILED: $text"
        exit 1
    }
    puts "CHECK PASSED: $text"
    exit 0
}
