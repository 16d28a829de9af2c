set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
