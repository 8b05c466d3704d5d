"""Reference model of the Berneray-CIRC decoder channel."""

from .atip import FIXED_CHECK, AtipCheck, AtipDecoder, AtipEncoder, AtipTagger, crc14, crc14_equations
from .channel import ChannelModel
from .circ import LANE_OF_BYTE, CircDecoder, CircEncoder, OutputFrame
from .efm import EfmDeframer, EfmEncoder, SYNC_PATTERN
from .efm_table import EFM_TABLE
from .registers import RegisterFile
from .rs import CLEAN, CORRECTED, FAILED, decode_c1, decode_c2, syndromes

LATENCY = CircDecoder().latency
