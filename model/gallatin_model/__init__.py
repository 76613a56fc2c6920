from .arith import Record, Table, Values, Result, evaluate
from .queue import Arrival, RepriceQueue
from .pipeline import TheoUpdater, CycleOutput
