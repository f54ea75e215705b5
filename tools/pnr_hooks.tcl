# Place-and-route hooks

# Write the placer's estimate of routing demand over capacity
proc report_routability {file} {
  check_routability -report_file $file
}
