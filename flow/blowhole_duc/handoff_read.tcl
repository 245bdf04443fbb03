# Final layout at one corner

set design blowhole_duc
set block_dir [file normalize [file dirname [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set corner [string toupper $::env(CORNER)]
set suffix [string tolower $corner]
set_thread_count $::env(FLOW_THREADS)
file mkdir $handoff

# Stop the stage on a view that fails its check
proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

# Read the final layout and the cells of this corner alone. The register
# files have a typical view only, which serves every corner.
read_db $results/${design}_final.odb
set liberty_dir $platform_dir/lib/NLDM
set corner_libraries {}
foreach flavor {RVT LVT SLVT} {
  lappend corner_libraries \
    $liberty_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
    $liberty_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  lappend corner_libraries $liberty_dir/$macro.lib
}
foreach file $corner_libraries { read_liberty $file }

# Check that no other corner's cells were read
foreach library [get_libs *] {
  set file [file tail [get_property $library filename]]
  if {![string match fakeregfile_* $file] && ![string match *_${corner}_* $file]} {
    fail "the $corner session has read $file"
  }
}
