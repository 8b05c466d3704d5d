"""Global registers of spi_regs that hold the ATIP check, with CHANNEL_RESET, ID and REVISION."""

from .atip import FIXED_CHECK, AtipCheck

ADDRESS_ID = 0x00
ADDRESS_CHANNEL_RESET = 0x01
ADDRESS_ATIP_CONTROL = 0x07
ADDRESS_ATIP_GENERATOR_LOW = 0x08
ADDRESS_ATIP_GENERATOR_HIGH = 0x09
ADDRESS_ATIP_CHECK_MASK_LOW = 0x0A
ADDRESS_ATIP_CHECK_MASK_HIGH = 0x0B
ADDRESS_ATIP_SYNC = 0x0C
ADDRESS_REVISION = 0x0D

CHIP_ID = 0xB5
REVISION = 0x02
ALL_CHANNELS_RESET = 0x0F

ATIP_ADDRESSES = range(ADDRESS_ATIP_CONTROL, ADDRESS_ATIP_SYNC + 1)
MODELLED_ADDRESSES = (ADDRESS_ID, ADDRESS_CHANNEL_RESET, *ATIP_ADDRESSES, ADDRESS_REVISION, 0x0E, 0x0F)


class RegisterFile:
    """The registers as the SPI port sees them, one whole write or read at a time.

    A write to 0x07 to 0x0C lands only while all four CHANNEL_RESET bits are 1 and is otherwise
    ignored. The 14-bit registers keep bits 13:8 in bits 5:0 of their high byte, whose bits 7:6
    read 0. Addresses that this model does not hold raise KeyError rather than guess.
    """

    def __init__(self):
        self.channel_reset = ALL_CHANNELS_RESET
        self.atip_custom = 0
        self.atip_generator = FIXED_CHECK.generator
        self.atip_check_mask = FIXED_CHECK.check_mask
        self.atip_sync = FIXED_CHECK.sync

    def _check_address(self, address):
        if address not in MODELLED_ADDRESSES:
            raise KeyError(f"address 0x{address:02X} is not in the register model")

    def write(self, address, value):
        """Returns whether the write landed."""
        self._check_address(address)
        value &= 0xFF
        if address == ADDRESS_CHANNEL_RESET:
            self.channel_reset = value & 0x0F
            return True
        if address not in ATIP_ADDRESSES or self.channel_reset != ALL_CHANNELS_RESET:
            return False
        if address == ADDRESS_ATIP_CONTROL:
            self.atip_custom = value & 1
        elif address == ADDRESS_ATIP_GENERATOR_LOW:
            self.atip_generator = (self.atip_generator & 0x3F00) | value
        elif address == ADDRESS_ATIP_GENERATOR_HIGH:
            self.atip_generator = (value & 0x3F) << 8 | (self.atip_generator & 0xFF)
        elif address == ADDRESS_ATIP_CHECK_MASK_LOW:
            self.atip_check_mask = (self.atip_check_mask & 0x3F00) | value
        elif address == ADDRESS_ATIP_CHECK_MASK_HIGH:
            self.atip_check_mask = (value & 0x3F) << 8 | (self.atip_check_mask & 0xFF)
        else:
            self.atip_sync = value
        return True

    def read(self, address):
        self._check_address(address)
        values = {
            ADDRESS_ID: CHIP_ID,
            ADDRESS_CHANNEL_RESET: self.channel_reset,
            ADDRESS_ATIP_CONTROL: self.atip_custom,
            ADDRESS_ATIP_GENERATOR_LOW: self.atip_generator & 0xFF,
            ADDRESS_ATIP_GENERATOR_HIGH: self.atip_generator >> 8,
            ADDRESS_ATIP_CHECK_MASK_LOW: self.atip_check_mask & 0xFF,
            ADDRESS_ATIP_CHECK_MASK_HIGH: self.atip_check_mask >> 8,
            ADDRESS_ATIP_SYNC: self.atip_sync,
            ADDRESS_REVISION: REVISION,
        }
        return values.get(address, 0)

    def atip_check(self):
        """The check that every channel's framer applies."""
        if not self.atip_custom:
            return FIXED_CHECK
        return AtipCheck(self.atip_generator, self.atip_check_mask, self.atip_sync)
