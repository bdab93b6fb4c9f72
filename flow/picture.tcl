# Layout picture of a DEF, for the documents and for review

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE_HIDE names display controls to switch off, such as Layers/TopMetal1
set options {}
foreach control $::env(PICTURE_HIDE) {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
