# markers left after the ECO's routing rounds, mended in place by laypnr's
# own cleanup; the count left goes back to the stage
proc hook_mend_route {} {
  set ::route_left [finish_route]
}
