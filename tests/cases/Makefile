# Kozhikode-DSP test images

AS      = riscv64-unknown-elf-as
LD      = riscv64-unknown-elf-ld
OBJCOPY = riscv64-unknown-elf-objcopy
BUILD  ?= ../../build/cases

SOURCES = $(wildcard *.S)
IMAGES  = $(SOURCES:.S=.hex)

all: $(IMAGES)

# assemble, link at the memory map and dump one 32-bit word a line
%.hex: %.S kdsp.inc kdsp.ld
	@mkdir -p $(BUILD)
	$(AS) -march=rv32e_zmmul -mabi=ilp32e -o $(BUILD)/$*.o $<
	$(LD) -m elf32lriscv -T kdsp.ld -o $(BUILD)/$*.elf $(BUILD)/$*.o
	$(OBJCOPY) -O binary $(BUILD)/$*.elf $(BUILD)/$*.bin
	od -An -v -w4 -tx4 --endian=little $(BUILD)/$*.bin | tr -d ' ' > $@

clean:
	rm -f $(IMAGES)

.PHONY: all clean
