# The same APB address pin on M6 instead of M4
# expect: FAIL lef pin apb_paddr[1] layer M4 in base, M6 in final
$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }
pin == "apb_paddr[1]" && $1 == "LAYER" { $2 = "M6" }
{ print }
