# Hold is repaired with a margin behind the tree. At global route only the ends that miss
# are mended: a margin of 0 or more also pads every end that meets narrowly, against
# coupling that no sign-off limit asks for, which took 400 to 700 more delay cells.
set ::env(HOLD_SLACK_MARGIN) -0.1
