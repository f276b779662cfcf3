# ---------------------------------------------------------------------------
# eco_record.tcl   Slack record of the extracted ECO layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
stage_report eco
