# Constraint check of one mode on a checkpoint

source flow/common/session.tcl
source flow/common/checks.tcl

read_views slow
read_db $::env(CHECK_DB)
read_constraints $::env(CHECK_SDC)
check_constraints
