# Renames every net and instance in the name map of sign-off's SPEF: the parasitics fit must fail with no net matched.
/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9][0-9]* \)/\1renamed_/
