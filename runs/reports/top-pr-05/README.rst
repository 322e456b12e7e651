Reports of top-pr-05
====================

Copies of the summaries that ``make signoff`` (step 2, the project's scripts) wrote in
``build/reports/`` on the clean build of top-pr-05 (commit d542e9b; partition DEF sha256
ec5c60af3aa3, top DEF sha256 6dc22cc1ab05), own extraction of the final DEFs. The divider-phase
files hold the lines that its runs printed in the make log.
