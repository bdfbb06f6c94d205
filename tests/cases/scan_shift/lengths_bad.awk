# Chain order file with three chains listed wrong, each chain line still
# matching its cells: chain 0's falling-edge flop behind a rising-edge one
# marked as a rising-edge flop, as if it took a cycle of its own, chain 3
# with its last cell listed twice and chain 6 without its last cell

function flush(    i, cycles, changed) {
  if (count == 0) {
    return
  }
  if (chain == 0) {
    for (i = 2; i <= count; i++) {
      if (edge[i] == "fall" && edge[i - 1] == "rise") {
        edge[i] = "rise"
        changed = 1
      }
    }
    if (!changed) {
      print "lengths_bad.awk: chain 0 has no falling-edge flop behind a rising-edge one" > "/dev/stderr"
      failed = 1
      exit 1
    }
  }
  if (chain == 3) {
    count++
    edge[count] = edge[count - 1]
    cell[count] = cell[count - 1]
  }
  if (chain == 6) {
    count--
  }

  cycles = 0
  for (i = 1; i <= count; i++) {
    if (!(edge[i] == "fall" && i > 1 && edge[i - 1] == "rise")) {
      cycles++
    }
  }
  print "chain", chain, "length", count, "cycles", cycles, ends
  for (i = 1; i <= count; i++) {
    print chain, i, edge[i], cell[i]
  }
  count = 0
}

$1 == "chain" {
  flush()
  chain = $2
  ends = $0
  sub(/^chain [0-9]+ length [0-9]+ cycles [0-9]+ /, "", ends)
  next
}

$1 ~ /^[0-9]+$/ {
  count++
  edge[count] = $3
  cell[count] = $4
  next
}

{ print }

END {
  if (!failed) {
    flush()
  }
}
