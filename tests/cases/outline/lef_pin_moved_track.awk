# An APB address pin moved up the west edge by one M4 track (0.048 um in the ASAP7 technology LEF)
# expect: FAIL lef pin apb_paddr[1] shape moved
$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }
pin == "apb_paddr[1]" && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048) }
{ print }
