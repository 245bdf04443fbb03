# Hand-off sessions

# Stop the session on a failed check
proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}
