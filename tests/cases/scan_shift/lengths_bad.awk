# Chain lengths with chain 3 one flop too long and chain 6 one too short
$1 == "chain" && $2 == 3 { $4 = $4 + 1 ":" }
$1 == "chain" && $2 == 6 { $4 = $4 - 1 ":" }
{ print }
