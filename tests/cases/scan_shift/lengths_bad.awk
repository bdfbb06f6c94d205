# Shift cycles with chain 3 one too many and chain 6 one too few, and chain
# 0 given a cycle for every flop, as if its falling-edge flop behind a
# rising-edge one took a cycle of its own
$1 == "chain" && $2 == 0 {
  if ($6 >= $4) {
    print "lengths_bad.awk: chain 0 has no falling-edge flop behind a rising-edge one" > "/dev/stderr"
    exit 1
  }
  $6 = $4
}
$1 == "chain" && $2 == 3 { $6 = $6 + 1 }
$1 == "chain" && $2 == 6 { $6 = $6 - 1 }
{ print }
