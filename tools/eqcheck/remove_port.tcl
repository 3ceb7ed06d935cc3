lassign $argv port source target

set file [open $source]
set text [read $file]
close $file

# the port leaves the header and its declaration becomes a wire
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub -- "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1} header] && ![regsub -- ",\\s*$port\\s*\\)" $header ")" header]} {
    error "port $port not found in the module header of $source"
}
if {![regsub -line -- "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]} {
    error "no output declaration of $port in $source"
}

set file [open $target w]
puts -nonewline $file $header$body
close $file
