# FLOW CHECKS
# A stage stops on a constraint that matches nothing, an unconstrained
# endpoint or an unconnected supply pin.

proc flow_read_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $text]
  if {[llength $warnings] > 0} {
    error "checks: $sdc gives [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
}

proc flow_check_constraints {} {
  if {![check_setup -verbose -no_clock -no_input_delay -no_output_delay -unconstrained_endpoints -loops -generated_clocks]} {
    error "checks: check_setup finds unclocked registers, missing port delays or unconstrained endpoints"
  }
}

proc flow_check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "checks: [llength $open] supply pins are unconnected, such as [lindex $open 0]"
  }
}
