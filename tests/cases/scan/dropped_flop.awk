# The description of chain 3 leaves out the flop at position 100, so the chain is one flop longer than described.
# expect: chain 3: FAIL, shifts through
$1 == "chain" {
  in_chain = $2 == 3
  if (in_chain) {
    $4 = $4 - 1
    $5 = $4 % 2
  }
  print
  next
}
in_chain && $1 == 100 { next }
in_chain && $1 > 100 { print "  " $1 - 1 " " $2; next }
{ print }
