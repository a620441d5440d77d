# The README names the record of a sign-off run that was never committed (finding F17): the path check must fail.
s|runs/2026-12-22-signoff-9.rst|runs/2026-12-22-signoff-7.rst|
