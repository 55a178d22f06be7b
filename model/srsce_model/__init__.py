from .fixed import cmul, rne, sat16, sat32
from .host import base_phases, coef_image
from .plan import CONSTANTS, LENGTHS, SHIFT, digit_reverse, radices, strides
from .tile import Config, Result, run_occasion, run_occasions, threshold
from .transform import DFT, INVERSE, transform, twiddle
