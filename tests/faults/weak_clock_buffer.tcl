# deliberate test bug: the clock buffer with the most leaf buffers in the southwest branch downsized to BUFx2
set odb build/dmvd/final.odb
read_db $odb
set block [ord::get_db_block]

# buffer of the most leaf buffers
set buffer NULL
set most 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_*_clk_branch_southwest_out $name] || [string match clkbuf_leaf_* $name]} {
    continue
  }
  set leaves 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      incr leaves
    }
  }
  if {$leaves > $most} {
    set most $leaves
    set buffer $inst
  }
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer eq "NULL" || $weak eq "NULL"} {
  puts "no clock buffer of leaf buffers in the southwest branch, or no master BUFx2_ASAP7_75t_L"
  exit 1
}
puts "[$buffer getName], $most leaf buffers: [[$buffer getMaster] getName] swapped to [$weak getName]"
if {![$buffer swapMaster $weak]} {
  puts "swap refused"
  exit 1
}

# Written beside and renamed, so a build copy that shares its files with the original never changes it.
write_db $odb.new
file rename -force $odb.new $odb
