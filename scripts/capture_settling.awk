# settling logs judged, with -v corners (names), gates (SCE pins per corner) and table (file)

BEGIN {
  count = split(corners, corner_names, " ")
  for (number = 1; number <= count; number++) {
    known[corner_names[number]] = 1
  }
  figure = "^(-|-?[0-9]+\\.[0-9]+)$"
  print "corner pin setup_arrival setup_slack hold_arrival hold_slack" > table
}

/^SETTLE / {
  results++
  print "  " $0
  if ($10 < 0) {
    negative++
  }
}

/^GATES / {
  listed[$2] = $3
}

/^SCE / {
  if (NF != 7 || !($2 in known) || $4 !~ figure || $5 !~ figure || $6 !~ figure || $7 !~ figure \
      || ($4 == "-") != ($5 == "-") || ($6 == "-") != ($7 == "-")) {
    if (unread < 3) {
      print "capture settling: cannot read " FILENAME ": " $0
    }
    unread++
    next
  }
  print $2, $3, $4, $5, $6, $7 > table
  if ($4 == "-" || $6 == "-") {
    if (!missing[$2]) {
      first_missing[$2] = $3
    }
    missing[$2]++
    next
  }
  measured[$2]++
  if (!($2 in setup) || $5 + 0 < setup[$2]) {
    setup[$2] = $5 + 0
    setup_pin[$2] = $3
  }
  if (!($2 in hold) || $7 + 0 < hold[$2]) {
    hold[$2] = $7 + 0
    hold_pin[$2] = $3
  }
  if ($5 < 0 || $7 < 0) {
    if (negative < 5) {
      print "capture settling: negative slack at " $3 " (" $2 ")"
    }
    negative++
  }
}

END {
  failed = unread > 0
  if (unread) {
    print "capture settling: " unread " lines of SCE pins not read"
  }
  if (results != 4 * count) {
    print "capture settling: " results " results of the scan_en and test_mode pins, expected " 4 * count
    failed = 1
  }
  for (number = 1; number <= count; number++) {
    name = corner_names[number]
    line = "capture settling: " name ": " measured[name] + 0 " of " listed[name] + 0 " SCE pins reached from scan_en"
    if (measured[name]) {
      line = line sprintf(", worst setup slack %.3f at %s, worst hold slack %.3f at %s", setup[name], setup_pin[name],
        hold[name], hold_pin[name])
    }
    if (missing[name]) {
      line = line ", " missing[name] " not reached, such as " first_missing[name]
    }
    print line
    if (measured[name] != gates || listed[name] != gates) {
      print "capture settling: " name ": " measured[name] + 0 " SCE pins measured, expected " gates
      failed = 1
    }
  }
  if (negative) {
    print "capture settling: " negative " negative"
    failed = 1
  }
  if (failed) {
    exit 1
  }
  print "capture settling: PASS"
}
