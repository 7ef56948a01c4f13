# Hold analysis: where a hold path or a hold buffer sits, shared by the
# path and buffer counts

# The store's instances carry its instance name
set ::hold_store_pattern {*u_dpcm_store.*}

# Places in report order
set ::hold_places {store_stage store_scan store_other sram_input rest}
set ::hold_place_text {
  store_stage {store stage to stage}
  store_scan  {store scan link}
  store_other {store, other paths}
  sram_input  {SRAM input}
  rest        {rest of the block}
}

proc hold_is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] ne "NULL"}
}

proc hold_in_store {inst} {
  string match $::hold_store_pattern [$inst getName]
}

proc hold_is_macro {inst} {
  [$inst getMaster] isBlock
}

# Endpoint pin kind: D, SI, SE, the pin of an SRAM, or an input of logic
proc hold_pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[hold_is_macro $inst]} {
    return sram
  }
  if {[hold_is_flop $inst] && $pin in {D SI SE}} {
    return $pin
  }
  return logic
}

# Place of a path from a source instance ("" for a port) to an endpoint pin
proc hold_place {source iterm} {
  set sink [$iterm getInst]
  set kind [hold_pin_kind $iterm]
  if {$kind eq "sram"} {
    return sram_input
  }
  set source_store [expr {$source ne "" && [hold_is_flop $source] && [hold_in_store $source]}]
  set sink_store [expr {[hold_is_flop $sink] && [hold_in_store $sink]}]
  if {$kind eq "D" && $source_store && $sink_store} {
    return store_stage
  }
  if {$kind eq "SI" && ($source_store || $sink_store)} {
    return store_scan
  }
  if {$source_store || [hold_in_store $sink]} {
    return store_other
  }
  return rest
}
