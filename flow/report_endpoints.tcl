# Setup slack of every endpoint at the slow corner, one line each, which
# scripts/timing_correlation.py sets against sign-off's.
report_checks -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 3 > $endpoint_report
