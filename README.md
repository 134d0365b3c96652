# Argentinosaurus-TQ

Argentinosaurus-TQ is a VP8 trellis coefficient optimizer. It takes groups of
four 4x4 blocks from the quantizer, searches each block in reverse scan order
over three context states, and sends the chosen levels, each block's
end-of-block position and its RD cost to the token packer. It is hardened as
one ASAP7 block, `trellis_optimizer`, at 900 MHz with six SRAM macros, and
placed four times side by side in an encoder SoC.

Status and figures: not yet measured.
