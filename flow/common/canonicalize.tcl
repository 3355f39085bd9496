# shift registers written as arrays are mapped to flops here, one per word,
# because memory_share and opt_mem_widen would otherwise merge their words
# into wide rows and name the flops after the rows, which the rtl check
# cannot pair with the RTL
memory_collect str_delay_line* str_sync*
memory_map str_delay_line* str_sync*
