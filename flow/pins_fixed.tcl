# FIXED PINS
# Every signal pin takes its shape and layer from the pin table of 1.2, to
# the database unit, so that the abstract stays that of 1.2.
set pin_block [ord::get_db_block]
set pin_tech [[ord::get_db] getTech]
set pin_table [open $::env(PIN_TABLE)]
set fixed {}
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
    lassign [split $line "\t"] name layer x0 y0 x1 y1
    set bterm [$pin_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of $::env(PIN_TABLE) is not a port"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$pin_tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    lappend fixed $name
}
close $pin_table
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $fixed} {
        error "pins: [$bterm getName] is not in $::env(PIN_TABLE)"
    }
}
