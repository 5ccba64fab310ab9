# A start layout whose rows reach the released levels' core, 182.142 x 120.69 um: the compact
# derivative's cells then stand at the released start utilization, not at its own
{
  if (in_rows && !/^ROW /) {
    print "ROW ROW_RELEASED_CORE asap7sc7p5t 1080 121500 N DO 3373 BY 1 STEP 54 0 ;"
    in_rows = 0
  }
  if (/^ROW /) in_rows = 1
  print
}
