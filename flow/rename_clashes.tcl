# NET NAMES THAT EQUAL CELL NAMES
# Gate cloning in the tree builder names each clone's output net after the
# clone, and netlist readers refuse a net and a cell of one name.
set clash_block [ord::get_db_block]
set renamed 0
foreach net [$clash_block getNets] {
  set name [$net getName]
  if {[$clash_block findInst $name] eq "NULL"} continue
  $net rename "${name}_gclk"
  incr renamed
}
puts "renamed $renamed nets that shared a cell's name"
