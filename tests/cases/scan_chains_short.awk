# -----------------------------------------------------------------------------
# scan_chains_short.awk : chain listing with chain 1 one flop short
# -----------------------------------------------------------------------------
# Chain 1 loses its last name and one flop from its header, so the listing
# stays well formed while the chain comes back one cycle later than listed.

$1 == "chain" && $2 == 1 { $4 = $4 - 1; short = 1; held = ""; print; next }
$1 == "chain"            { short = 0; held = ""; print; next }
short                    { if (held != "") print held; held = $0; next }
                         { print }
