# The SDC written by the flow no longer sources the arrival procedures
source /opt/signoff/sdc.tcl
source $::env(ENGINE_FLOW)/report_stage.tcl
::engine_report grt
source $::env(ENGINE_FLOW)/../common/spares_check.tcl
