# Stage database to DEF

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
puts "layout: wrote $::env(LAYOUT_DEF)"
