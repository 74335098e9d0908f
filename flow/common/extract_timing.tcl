# Extraction that the timer uses
# extract_parasitics alone leaves the timer on whatever parasitics it had before: after read_db, none, so
# every wire, clock wires too, counted as zero. On the top's routed layout that read a scan link between two
# clock trees at +19.2 ps of hold at FF where the extracted wires give -12.3 ps and sign-off -12.8 ps. The
# extraction is written and read back, so that the count and the repair that follow see the extracted wires.
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
