/* Kozhikode-DSP test program layout */

OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
  imem (rx) : ORIGIN = 0x0000, LENGTH = 4K
  dmem (rw) : ORIGIN = 0x1000, LENGTH = 4K
}

SECTIONS
{
  .text : { *(.text*) } > imem
  .data : { *(.data*) } > dmem
  /DISCARD/ : { *(.riscv.attributes) *(.comment) *(.note*) }
}
