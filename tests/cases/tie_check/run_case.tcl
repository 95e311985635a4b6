# usage, from the project's root: TIE_CHECK_DEF=file.def <place-and-route tool> -exit tests/cases/tie_check/run_case.tcl
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(TIE_CHECK_DEF)
set tie_check_stage case
source [file join [file dirname [info script]] .. .. .. flow tie_check.tcl]
